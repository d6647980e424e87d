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
  SIZE 1896.96 BY 2846.34 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 1.068900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 12.538000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 4.986000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 56.601000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 18.356493 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 82.890819 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1425.8 0.72 1426 ;
    END
  END clk
  PIN pix_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 21.362756 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 98.065856 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2565.68 0.72 2565.88 ;
    END
  END pix_in_tdata[0]
  PIN pix_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2616.08 0.72 2616.28 ;
    END
  END pix_in_tdata[10]
  PIN pix_in_tdata[11]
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
        RECT  0 2621.12 0.72 2621.32 ;
    END
  END pix_in_tdata[11]
  PIN pix_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2626.16 0.72 2626.36 ;
    END
  END pix_in_tdata[12]
  PIN pix_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2631.2 0.72 2631.4 ;
    END
  END pix_in_tdata[13]
  PIN pix_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2636.24 0.72 2636.44 ;
    END
  END pix_in_tdata[14]
  PIN pix_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 2641.28 0.72 2641.48 ;
    END
  END pix_in_tdata[15]
  PIN pix_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2570.72 0.72 2570.92 ;
    END
  END pix_in_tdata[1]
  PIN pix_in_tdata[2]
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
        RECT  0 2575.76 0.72 2575.96 ;
    END
  END pix_in_tdata[2]
  PIN pix_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2580.8 0.72 2581 ;
    END
  END pix_in_tdata[3]
  PIN pix_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2585.84 0.72 2586.04 ;
    END
  END pix_in_tdata[4]
  PIN pix_in_tdata[5]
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
        RECT  0 2590.88 0.72 2591.08 ;
    END
  END pix_in_tdata[5]
  PIN pix_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2595.92 0.72 2596.12 ;
    END
  END pix_in_tdata[6]
  PIN pix_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2600.96 0.72 2601.16 ;
    END
  END pix_in_tdata[7]
  PIN pix_in_tdata[8]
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
        RECT  0 2606 0.72 2606.2 ;
    END
  END pix_in_tdata[8]
  PIN pix_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.659381 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 63.400665 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2611.04 0.72 2611.24 ;
    END
  END pix_in_tdata[9]
  PIN pix_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 14.184804 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 65.283772 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2550.56 0.72 2550.76 ;
    END
  END pix_in_tlast
  PIN pix_in_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.396811 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.737805 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2555.6 0.72 2555.8 ;
    END
  END pix_in_tuser
  PIN pix_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.069000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 13.990500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.404323 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 56.498729 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.229498 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2560.64 0.72 2560.84 ;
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
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 3.840900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 7.546000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 17.460000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 34.137000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 15.180315 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 68.598015 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2716.88 0.72 2717.08 ;
    END
  END ring_clk
  PIN ring_in_data[0]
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
        RECT  0 2671.52 0.72 2671.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.396811 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.737805 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2676.56 0.72 2676.76 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.285000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.462500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.083490 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 55.827862 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2681.6 0.72 2681.8 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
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
        RECT  0 2686.64 0.72 2686.84 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.396811 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.737805 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2691.68 0.72 2691.88 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.285000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.462500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.083490 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 55.827862 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2696.72 0.72 2696.92 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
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
        RECT  0 2701.76 0.72 2701.96 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.966500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.396811 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.737805 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2706.8 0.72 2707 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.285000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.462500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAMAXAREACAR 12.083490 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 55.827862 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.338650 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2666.48 0.72 2666.68 ;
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
    ANTENNAPARTIALMETALAREA 2.189000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 10.030500 LAYER Metal3 ;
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
    ANTENNAPARTIALMETALAREA 2.109000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 9.670500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 13.194522 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 61.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.399558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 2711.84 0.72 2712.04 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 0.732900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 29.338000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.531000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 3.474000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 132.201000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via3 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 42.095120 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 189.714641 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.199063 LAYER TopVia1 ;
    PORT
      LAYER Metal3 ;
        RECT  0 1420.76 0.72 1420.96 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 16.165745 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 75.653017 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  50.3 0 50.5 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.771900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.459000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 188.149500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 84.505500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 192.269231 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 875.361722 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  136.22 0 136.42 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.940000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 85.590000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 189.375458 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 854.097986 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  85.82 0 86.02 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.307900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 17.300000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 19.561500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 78.210000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 456.161173 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 2052.985348 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  80.54 0 80.74 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 46.532900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 209.574000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 124.091576 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 557.023810 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  75.74 0 75.94 0.72 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40.988900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 184.626000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 39.283883 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 175.389195 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  70.46 0 70.66 0.72 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 161.659900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.841000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 728.005500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.644500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 98.432235 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 443.205129 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  65.66 0 65.86 0.72 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.879900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 6.452000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.135500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 29.394000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.483517 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 881.584250 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  60.38 0 60.58 0.72 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.459900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.283000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 11.245500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.173500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 193.587913 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 876.350733 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  130.94 0 131.14 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.351900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.447000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 186.259500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 83.371500 LAYER Metal5 ;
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
    ANTENNAPARTIALMETALAREA 2.291900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 6.297000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 10.489500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 29.056500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.924909 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 880.718865 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  120.86 0 121.06 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 43.643900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.371000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 196.573500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 92.389500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.393773 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 878.328755 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  116.06 0 116.26 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 50.603900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.864000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 227.893500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 90.108000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 194.393773 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 879.977107 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  110.78 0 110.98 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.039900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 7.531000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 9.355500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 34.429500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.456044 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 881.460623 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  105.98 0 106.18 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 56.747900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 14.542000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 255.541500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 65.619000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 162.122711 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 729.812272 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  100.7 0 100.9 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.215900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.267000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 14.647500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 91.741500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.153847 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 880.100733 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  95.9 0 96.1 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.879900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.932000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.135500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 85.554000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 405.831502 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1826.501832 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 1.322345 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  90.62 0 90.82 0.72 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 4.601462 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 20.750621 LAYER Metal4 ;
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
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  166.46 0 166.66 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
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
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  141.02 0 141.22 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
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
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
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
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1874.78 11.12 1876.98 2835.22 ;
        RECT  1799.18 11.12 1801.38 2835.22 ;
        RECT  1723.58 11.12 1725.78 2835.22 ;
        RECT  1647.98 11.12 1650.18 2835.22 ;
        RECT  1572.38 11.12 1574.58 2835.22 ;
        RECT  1496.78 11.12 1498.98 2835.22 ;
        RECT  1421.18 11.12 1423.38 2835.22 ;
        RECT  1345.58 11.12 1347.78 2835.22 ;
        RECT  1269.98 11.12 1272.18 2835.22 ;
        RECT  1194.38 11.12 1196.58 2835.22 ;
        RECT  1118.78 11.12 1120.98 2835.22 ;
        RECT  1043.18 11.12 1045.38 2835.22 ;
        RECT  967.58 11.12 969.78 2835.22 ;
        RECT  891.98 11.12 894.18 2835.22 ;
        RECT  816.38 11.12 818.58 2835.22 ;
        RECT  740.78 11.12 742.98 2835.22 ;
        RECT  665.18 11.12 667.38 2835.22 ;
        RECT  589.58 11.12 591.78 2835.22 ;
        RECT  513.98 11.12 516.18 2835.22 ;
        RECT  438.38 11.12 440.58 2835.22 ;
        RECT  362.78 11.12 364.98 2835.22 ;
        RECT  287.18 11.12 289.38 2835.22 ;
        RECT  211.58 11.12 213.78 2835.63 ;
        RECT  135.98 11.12 138.18 2835.63 ;
        RECT  60.38 11.12 62.58 2835.63 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1836.98 11.12 1839.18 2835.22 ;
        RECT  1761.38 11.12 1763.58 2835.22 ;
        RECT  1685.78 11.12 1687.98 2835.22 ;
        RECT  1610.18 11.12 1612.38 2835.22 ;
        RECT  1534.58 11.12 1536.78 2835.22 ;
        RECT  1458.98 11.12 1461.18 2835.22 ;
        RECT  1383.38 11.12 1385.58 2835.22 ;
        RECT  1307.78 11.12 1309.98 2835.22 ;
        RECT  1232.18 11.12 1234.38 2835.22 ;
        RECT  1156.58 11.12 1158.78 2835.22 ;
        RECT  1080.98 11.12 1083.18 2835.22 ;
        RECT  1005.38 11.12 1007.58 2835.22 ;
        RECT  929.78 11.12 931.98 2835.22 ;
        RECT  854.18 11.12 856.38 2835.22 ;
        RECT  778.58 11.12 780.78 2835.22 ;
        RECT  702.98 11.12 705.18 2835.22 ;
        RECT  627.38 11.12 629.58 2835.22 ;
        RECT  551.78 11.12 553.98 2835.22 ;
        RECT  476.18 11.12 478.38 2835.22 ;
        RECT  400.58 11.12 402.78 2835.22 ;
        RECT  324.98 11.12 327.18 2835.22 ;
        RECT  249.38 11.12 251.58 2835.22 ;
        RECT  173.78 10.71 175.98 2835.22 ;
        RECT  98.18 10.71 100.38 2835.22 ;
        RECT  22.58 10.71 24.78 2835.22 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1896.96 2846.34 ;
    LAYER Metal2 ;
     RECT  0 0 1896.96 2846.34 ;
    LAYER Metal3 ;
     RECT  0 0 1896.96 2846.34 ;
    LAYER Metal4 ;
     RECT  0 0 1896.96 2846.34 ;
    LAYER Metal5 ;
     RECT  0 0 1896.96 2846.34 ;
    LAYER TopMetal1 ;
     RECT  0 0 1896.96 2846.34 ;
  END
END sliven_wts
END LIBRARY
