# Tree builder options of the place and route tool

# Bound the whole skew and aim the leaves' slew from the flow's settings. Use
# buffers only, since inverter leaves spread the routed tree by about 50 ps.
# Leave the data paths out of the build, which otherwise delays branches and
# adds always-clocked buffers ahead of the clock gates.
set tree_options [list -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW -no_inverters -no_timing]
