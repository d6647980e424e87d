# Units of the design by register name

# The first pattern that matches a register's name gives its unit, so the
# narrower patterns of a unit's parts come before the unit's own.
set study_units {
  "forward row pass"          {u_fdct.u_row_pass.*}
  "forward transpose"         {u_fdct.g_cell_row*}
  "forward column pass"       {u_fdct.u_column_pass.*}
  "forward transform control" {u_fdct.*}
  "dividers"                  {u_gain_lanes.g_lane*.u_lane.u_divider.*}
  "gain lanes"                {u_gain_lanes.*}
  "inverse row pass"          {u_idct.u_row_pass.*}
  "inverse transpose"         {u_idct.u_transpose.*}
  "inverse column pass"       {u_idct.u_column_pass.*}
  "inverse transform control" {u_idct.*}
  "overlap-add"               {u_overlap_add.*}
  "block former"              {u_line_buffer.u_block_former.*}
  "line buffer"               {u_line_buffer.*}
  "reorder buffer"            {u_reorder.*}
  "frame control"             {u_frame_control.*}
  "ring"                      {u_ring.*}
  "core reset"                {u_core_reset.*}
  "spare cells"               {spare_*}
}

# Name the unit of a register or pin name, or "other"
proc study_unit {name} {
  global study_units
  foreach {unit pattern} $study_units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}
