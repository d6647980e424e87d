# Sliven-WTS abstract, written by make views
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sliven_wts
  FOREIGN sliven_wts 0 0 ;
  CLASS BLOCK ;
  SIZE 2001.6 BY 3001.32 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1950.38 11.12 1952.58 2990.2 ;
        RECT  1874.78 11.12 1876.98 2990.2 ;
        RECT  1799.18 11.12 1801.38 2990.2 ;
        RECT  1723.58 11.12 1725.78 2990.2 ;
        RECT  1647.98 11.12 1650.18 2990.2 ;
        RECT  1572.38 11.12 1574.58 2990.2 ;
        RECT  1496.78 11.12 1498.98 2990.2 ;
        RECT  1421.18 11.12 1423.38 2990.2 ;
        RECT  1345.58 11.12 1347.78 2990.2 ;
        RECT  1269.98 11.12 1272.18 2990.2 ;
        RECT  1194.38 11.12 1196.58 2990.2 ;
        RECT  1118.78 11.12 1120.98 2990.2 ;
        RECT  1043.18 11.12 1045.38 2990.2 ;
        RECT  967.58 11.12 969.78 2990.2 ;
        RECT  891.98 11.12 894.18 2990.2 ;
        RECT  816.38 11.12 818.58 2990.2 ;
        RECT  740.78 11.12 742.98 2990.2 ;
        RECT  665.18 11.12 667.38 2990.2 ;
        RECT  589.58 11.12 591.78 2990.2 ;
        RECT  513.98 11.12 516.18 2990.2 ;
        RECT  438.38 11.12 440.58 2990.2 ;
        RECT  362.78 11.12 364.98 2990.2 ;
        RECT  287.18 11.12 289.38 2990.2 ;
        RECT  211.58 11.12 213.78 2990.2 ;
        RECT  135.98 11.12 138.18 2990.2 ;
        RECT  60.38 11.12 62.58 2990.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1988.18 11.12 1990.38 2990.2 ;
        RECT  1912.58 11.12 1914.78 2990.2 ;
        RECT  1836.98 11.12 1839.18 2990.2 ;
        RECT  1761.38 11.12 1763.58 2990.2 ;
        RECT  1685.78 11.12 1687.98 2990.2 ;
        RECT  1610.18 11.12 1612.38 2990.2 ;
        RECT  1534.58 11.12 1536.78 2990.2 ;
        RECT  1458.98 11.12 1461.18 2990.2 ;
        RECT  1383.38 11.12 1385.58 2990.2 ;
        RECT  1307.78 11.12 1309.98 2990.2 ;
        RECT  1232.18 11.12 1234.38 2990.2 ;
        RECT  1156.58 10.71 1158.78 2990.61 ;
        RECT  1080.98 11.12 1083.18 2990.2 ;
        RECT  1005.38 11.12 1007.58 2990.2 ;
        RECT  929.78 11.12 931.98 2990.2 ;
        RECT  854.18 11.12 856.38 2990.2 ;
        RECT  778.58 11.12 780.78 2990.2 ;
        RECT  702.98 11.12 705.18 2990.2 ;
        RECT  627.38 11.12 629.58 2990.2 ;
        RECT  551.78 11.12 553.98 2990.2 ;
        RECT  476.18 11.12 478.38 2990.2 ;
        RECT  400.58 11.12 402.78 2990.2 ;
        RECT  324.98 10.71 327.18 2990.61 ;
        RECT  249.38 10.71 251.58 2990.61 ;
        RECT  173.78 10.71 175.98 2990.61 ;
        RECT  98.18 10.71 100.38 2990.61 ;
        RECT  22.58 10.71 24.78 2990.61 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.580900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 14.708000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.790000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 66.546000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 56.550593 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 255.012407 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1503.08 0.72 1503.28 ;
    END
  END clk
  PIN pix_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2720.66 0.72 2720.86 ;
    END
  END pix_in_tdata[0]
  PIN pix_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2771.06 0.72 2771.26 ;
    END
  END pix_in_tdata[10]
  PIN pix_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.574710 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.519646 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2776.1 0.72 2776.3 ;
    END
  END pix_in_tdata[11]
  PIN pix_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2781.14 0.72 2781.34 ;
    END
  END pix_in_tdata[12]
  PIN pix_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2786.18 0.72 2786.38 ;
    END
  END pix_in_tdata[13]
  PIN pix_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2791.22 0.72 2791.42 ;
    END
  END pix_in_tdata[14]
  PIN pix_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2796.26 0.72 2796.46 ;
    END
  END pix_in_tdata[15]
  PIN pix_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2725.7 0.72 2725.9 ;
    END
  END pix_in_tdata[1]
  PIN pix_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.505495 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 105.663920 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2730.74 0.72 2730.94 ;
    END
  END pix_in_tdata[2]
  PIN pix_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2735.78 0.72 2735.98 ;
    END
  END pix_in_tdata[3]
  PIN pix_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2740.82 0.72 2741.02 ;
    END
  END pix_in_tdata[4]
  PIN pix_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.505495 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 105.663920 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2745.86 0.72 2746.06 ;
    END
  END pix_in_tdata[5]
  PIN pix_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2750.9 0.72 2751.1 ;
    END
  END pix_in_tdata[6]
  PIN pix_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 25.274726 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 109.125458 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2755.94 0.72 2756.14 ;
    END
  END pix_in_tdata[7]
  PIN pix_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.505495 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 105.663920 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2760.98 0.72 2761.18 ;
    END
  END pix_in_tdata[8]
  PIN pix_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 24.409341 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 108.026557 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2766.02 0.72 2766.22 ;
    END
  END pix_in_tdata[9]
  PIN pix_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 28.351649 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 122.971612 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2705.54 0.72 2705.74 ;
    END
  END pix_in_tlast
  PIN pix_in_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.493000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.398500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 36.497253 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 162.422162 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.661173 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2710.58 0.72 2710.78 ;
    END
  END pix_in_tuser
  PIN pix_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2715.62 0.72 2715.82 ;
    END
  END pix_in_tvalid
  PIN pix_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 225.02 0.72 225.22 ;
    END
  END pix_out_tdata[0]
  PIN pix_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 275.42 0.72 275.62 ;
    END
  END pix_out_tdata[10]
  PIN pix_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 280.46 0.72 280.66 ;
    END
  END pix_out_tdata[11]
  PIN pix_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 285.5 0.72 285.7 ;
    END
  END pix_out_tdata[12]
  PIN pix_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 290.54 0.72 290.74 ;
    END
  END pix_out_tdata[13]
  PIN pix_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.093000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.598500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.58 0.72 295.78 ;
    END
  END pix_out_tdata[14]
  PIN pix_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 300.62 0.72 300.82 ;
    END
  END pix_out_tdata[15]
  PIN pix_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.06 0.72 230.26 ;
    END
  END pix_out_tdata[1]
  PIN pix_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 235.1 0.72 235.3 ;
    END
  END pix_out_tdata[2]
  PIN pix_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 240.14 0.72 240.34 ;
    END
  END pix_out_tdata[3]
  PIN pix_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 245.18 0.72 245.38 ;
    END
  END pix_out_tdata[4]
  PIN pix_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 250.22 0.72 250.42 ;
    END
  END pix_out_tdata[5]
  PIN pix_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 255.26 0.72 255.46 ;
    END
  END pix_out_tdata[6]
  PIN pix_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 260.3 0.72 260.5 ;
    END
  END pix_out_tdata[7]
  PIN pix_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 265.34 0.72 265.54 ;
    END
  END pix_out_tdata[8]
  PIN pix_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 270.38 0.72 270.58 ;
    END
  END pix_out_tdata[9]
  PIN pix_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 209.9 0.72 210.1 ;
    END
  END pix_out_tlast
  PIN pix_out_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 214.94 0.72 215.14 ;
    END
  END pix_out_tuser
  PIN pix_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 219.98 0.72 220.18 ;
    END
  END pix_out_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.669000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 12.190500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.583678 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 20.428040 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2871.86 0.72 2872.06 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2826.5 0.72 2826.7 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2831.54 0.72 2831.74 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.997000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.166500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.574710 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.519646 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2836.58 0.72 2836.78 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.194522 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2841.62 0.72 2841.82 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2846.66 0.72 2846.86 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2851.7 0.72 2851.9 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2856.74 0.72 2856.94 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.002815 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 59.964822 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2861.78 0.72 2861.98 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.608819 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 58.191839 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2821.46 0.72 2821.66 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 149.42 0.72 149.62 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 154.46 0.72 154.66 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 159.5 0.72 159.7 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 164.54 0.72 164.74 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 169.58 0.72 169.78 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 174.62 0.72 174.82 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 179.66 0.72 179.86 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.573000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 11.758500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 184.7 0.72 184.9 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 144.38 0.72 144.58 ;
    END
  END ring_out_frame
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 8.374000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 37.863000 LAYER Metal4 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 62.542683 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 283.719513 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2866.82 0.72 2867.02 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.079900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.144900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 27.034000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.535500 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.828000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 121.833000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 156.237134 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 706.947981 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1498.04 0.72 1498.24 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 14.733115 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 68.576455 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  50.3 0 50.5 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.183900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.387000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 185.503500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 83.101500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  136.22 0 136.42 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 75.907900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.487000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 341.761500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.551500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  85.82 0 86.02 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 79.739900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.487000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 359.005500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.551500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  80.54 0 80.74 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.955900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.467000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 8.977500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.641500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 881.460623 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  75.74 0 75.94 0.72 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.879900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 12.442000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.135500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 56.169000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 889.036631 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 3999.276557 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  70.46 0 70.66 0.72 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 86.839900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 390.955500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 85.886447 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 385.100733 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  65.66 0 65.86 0.72 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 10.866000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 49.797000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.054946 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 878.452381 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  60.38 0 60.58 0.72 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 43.451900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.795000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 195.709500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 84.937500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  130.94 0 131.14 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 52.607900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 15.279000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 236.911500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 69.115500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  126.14 0 126.34 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 56.419900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.227000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 254.065500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 86.881500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  120.86 0 121.06 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 57.899900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.487000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 260.725500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.551500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  116.06 0 116.26 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.283900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.997000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 5.953500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 91.966500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 191.738096 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 877.916667 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  110.78 0 110.98 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5.735900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.723000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 25.987500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 86.593500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 191.738096 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 882.861722 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  105.98 0 106.18 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 12.959900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.171000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 58.495500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.209500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 193.331502 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 880.141942 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  100.7 0 100.9 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.031900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.467000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 4.819500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.641500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 881.460623 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  95.9 0 96.1 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.711900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.727000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 12.379500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 84.991500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 883.108975 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  90.62 0 90.82 0.72 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 22.281000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 100.444500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 32.530880 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 146.433003 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  55.58 0 55.78 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  216.86 0 217.06 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 19.373000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 87.358500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  166.46 0 166.66 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 17.945000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 80.932500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  161.18 0 161.38 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  156.38 0 156.58 0.72 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  151.1 0 151.3 0.72 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  146.3 0 146.5 0.72 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.441000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.164500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  141.02 0 141.22 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  211.58 0 211.78 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  206.78 0 206.98 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  201.5 0 201.7 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  196.7 0 196.9 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 27.941000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 125.914500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  191.42 0 191.62 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  186.62 0 186.82 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  181.34 0 181.54 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 23.386000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 105.417000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal4 ;
        RECT  176.54 0 176.74 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  171.26 0 171.46 0.72 ;
    END
  END scan_out[9]
  OBS
    LAYER Metal1 ;
     RECT  0 0 2001.6 3001.32 ;
    LAYER Metal2 ;
     RECT  0 0 2001.6 3001.32 ;
    LAYER Metal3 ;
     RECT  0 0 2001.6 3001.32 ;
    LAYER Metal4 ;
     RECT  0 0 2001.6 3001.32 ;
    LAYER Metal5 ;
     RECT  0 0 2001.6 3001.32 ;
    LAYER TopMetal1 ;
     RECT  0 0 2001.6 3001.32 ;
  END
END sliven_wts
END LIBRARY
