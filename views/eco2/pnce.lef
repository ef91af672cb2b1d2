VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pnce
  FOREIGN pnce 0 0 ;
  CLASS BLOCK ;
  SIZE 1798.08 BY 1140.3 ;
  PIN bist_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  873.5 0 873.7 0.72 ;
    END
  END bist_addr[0]
  PIN bist_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  874.46 0 874.66 0.72 ;
    END
  END bist_addr[1]
  PIN bist_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  875.42 0 875.62 0.72 ;
    END
  END bist_addr[2]
  PIN bist_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  876.38 0 876.58 0.72 ;
    END
  END bist_addr[3]
  PIN bist_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  877.34 0 877.54 0.72 ;
    END
  END bist_addr[4]
  PIN bist_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  878.3 0 878.5 0.72 ;
    END
  END bist_addr[5]
  PIN bist_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  879.26 0 879.46 0.72 ;
    END
  END bist_addr[6]
  PIN bist_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  880.22 0 880.42 0.72 ;
    END
  END bist_addr[7]
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  866.78 0 866.98 0.72 ;
    END
  END bist_en
  PIN bist_men
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  870.62 0 870.82 0.72 ;
    END
  END bist_men
  PIN bist_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  927.26 0 927.46 0.72 ;
    END
  END bist_rdata[0]
  PIN bist_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  936.86 0 937.06 0.72 ;
    END
  END bist_rdata[10]
  PIN bist_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  937.82 0 938.02 0.72 ;
    END
  END bist_rdata[11]
  PIN bist_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  938.78 0 938.98 0.72 ;
    END
  END bist_rdata[12]
  PIN bist_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  939.74 0 939.94 0.72 ;
    END
  END bist_rdata[13]
  PIN bist_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  940.7 0 940.9 0.72 ;
    END
  END bist_rdata[14]
  PIN bist_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  941.66 0 941.86 0.72 ;
    END
  END bist_rdata[15]
  PIN bist_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  942.62 0 942.82 0.72 ;
    END
  END bist_rdata[16]
  PIN bist_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  943.58 0 943.78 0.72 ;
    END
  END bist_rdata[17]
  PIN bist_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  944.54 0 944.74 0.72 ;
    END
  END bist_rdata[18]
  PIN bist_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  945.5 0 945.7 0.72 ;
    END
  END bist_rdata[19]
  PIN bist_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  928.22 0 928.42 0.72 ;
    END
  END bist_rdata[1]
  PIN bist_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  946.46 0 946.66 0.72 ;
    END
  END bist_rdata[20]
  PIN bist_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  947.42 0 947.62 0.72 ;
    END
  END bist_rdata[21]
  PIN bist_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  948.38 0 948.58 0.72 ;
    END
  END bist_rdata[22]
  PIN bist_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  949.34 0 949.54 0.72 ;
    END
  END bist_rdata[23]
  PIN bist_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  950.3 0 950.5 0.72 ;
    END
  END bist_rdata[24]
  PIN bist_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  951.26 0 951.46 0.72 ;
    END
  END bist_rdata[25]
  PIN bist_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  952.22 0 952.42 0.72 ;
    END
  END bist_rdata[26]
  PIN bist_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  953.18 0 953.38 0.72 ;
    END
  END bist_rdata[27]
  PIN bist_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  954.14 0 954.34 0.72 ;
    END
  END bist_rdata[28]
  PIN bist_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  955.1 0 955.3 0.72 ;
    END
  END bist_rdata[29]
  PIN bist_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  929.18 0 929.38 0.72 ;
    END
  END bist_rdata[2]
  PIN bist_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  956.06 0 956.26 0.72 ;
    END
  END bist_rdata[30]
  PIN bist_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.02 0 957.22 0.72 ;
    END
  END bist_rdata[31]
  PIN bist_rdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.98 0 958.18 0.72 ;
    END
  END bist_rdata[32]
  PIN bist_rdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  958.94 0 959.14 0.72 ;
    END
  END bist_rdata[33]
  PIN bist_rdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  959.9 0 960.1 0.72 ;
    END
  END bist_rdata[34]
  PIN bist_rdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  960.86 0 961.06 0.72 ;
    END
  END bist_rdata[35]
  PIN bist_rdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  961.82 0 962.02 0.72 ;
    END
  END bist_rdata[36]
  PIN bist_rdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  962.78 0 962.98 0.72 ;
    END
  END bist_rdata[37]
  PIN bist_rdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  963.74 0 963.94 0.72 ;
    END
  END bist_rdata[38]
  PIN bist_rdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  964.7 0 964.9 0.72 ;
    END
  END bist_rdata[39]
  PIN bist_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  930.14 0 930.34 0.72 ;
    END
  END bist_rdata[3]
  PIN bist_rdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  965.66 0 965.86 0.72 ;
    END
  END bist_rdata[40]
  PIN bist_rdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  966.62 0 966.82 0.72 ;
    END
  END bist_rdata[41]
  PIN bist_rdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  967.58 0 967.78 0.72 ;
    END
  END bist_rdata[42]
  PIN bist_rdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  968.54 0 968.74 0.72 ;
    END
  END bist_rdata[43]
  PIN bist_rdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  969.5 0 969.7 0.72 ;
    END
  END bist_rdata[44]
  PIN bist_rdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  970.46 0 970.66 0.72 ;
    END
  END bist_rdata[45]
  PIN bist_rdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  971.42 0 971.62 0.72 ;
    END
  END bist_rdata[46]
  PIN bist_rdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  972.38 0 972.58 0.72 ;
    END
  END bist_rdata[47]
  PIN bist_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  931.1 0 931.3 0.72 ;
    END
  END bist_rdata[4]
  PIN bist_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  932.06 0 932.26 0.72 ;
    END
  END bist_rdata[5]
  PIN bist_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  933.02 0 933.22 0.72 ;
    END
  END bist_rdata[6]
  PIN bist_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  933.98 0 934.18 0.72 ;
    END
  END bist_rdata[7]
  PIN bist_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  934.94 0 935.14 0.72 ;
    END
  END bist_rdata[8]
  PIN bist_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  935.9 0 936.1 0.72 ;
    END
  END bist_rdata[9]
  PIN bist_ren
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  872.54 0 872.74 0.72 ;
    END
  END bist_ren
  PIN bist_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  867.74 0 867.94 0.72 ;
    END
  END bist_sel[0]
  PIN bist_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  868.7 0 868.9 0.72 ;
    END
  END bist_sel[1]
  PIN bist_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  869.66 0 869.86 0.72 ;
    END
  END bist_sel[2]
  PIN bist_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  881.18 0 881.38 0.72 ;
    END
  END bist_wdata[0]
  PIN bist_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  890.78 0 890.98 0.72 ;
    END
  END bist_wdata[10]
  PIN bist_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  891.74 0 891.94 0.72 ;
    END
  END bist_wdata[11]
  PIN bist_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  892.7 0 892.9 0.72 ;
    END
  END bist_wdata[12]
  PIN bist_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.66 0 893.86 0.72 ;
    END
  END bist_wdata[13]
  PIN bist_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  894.62 0 894.82 0.72 ;
    END
  END bist_wdata[14]
  PIN bist_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  895.58 0 895.78 0.72 ;
    END
  END bist_wdata[15]
  PIN bist_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  896.54 0 896.74 0.72 ;
    END
  END bist_wdata[16]
  PIN bist_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  897.5 0 897.7 0.72 ;
    END
  END bist_wdata[17]
  PIN bist_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  898.46 0 898.66 0.72 ;
    END
  END bist_wdata[18]
  PIN bist_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  899.42 0 899.62 0.72 ;
    END
  END bist_wdata[19]
  PIN bist_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  882.14 0 882.34 0.72 ;
    END
  END bist_wdata[1]
  PIN bist_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  900.38 0 900.58 0.72 ;
    END
  END bist_wdata[20]
  PIN bist_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  901.34 0 901.54 0.72 ;
    END
  END bist_wdata[21]
  PIN bist_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  902.3 0 902.5 0.72 ;
    END
  END bist_wdata[22]
  PIN bist_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  903.26 0 903.46 0.72 ;
    END
  END bist_wdata[23]
  PIN bist_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  904.22 0 904.42 0.72 ;
    END
  END bist_wdata[24]
  PIN bist_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  905.18 0 905.38 0.72 ;
    END
  END bist_wdata[25]
  PIN bist_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  906.14 0 906.34 0.72 ;
    END
  END bist_wdata[26]
  PIN bist_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  907.1 0 907.3 0.72 ;
    END
  END bist_wdata[27]
  PIN bist_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  908.06 0 908.26 0.72 ;
    END
  END bist_wdata[28]
  PIN bist_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  909.02 0 909.22 0.72 ;
    END
  END bist_wdata[29]
  PIN bist_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  883.1 0 883.3 0.72 ;
    END
  END bist_wdata[2]
  PIN bist_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  909.98 0 910.18 0.72 ;
    END
  END bist_wdata[30]
  PIN bist_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  910.94 0 911.14 0.72 ;
    END
  END bist_wdata[31]
  PIN bist_wdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  911.9 0 912.1 0.72 ;
    END
  END bist_wdata[32]
  PIN bist_wdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  912.86 0 913.06 0.72 ;
    END
  END bist_wdata[33]
  PIN bist_wdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  913.82 0 914.02 0.72 ;
    END
  END bist_wdata[34]
  PIN bist_wdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  914.78 0 914.98 0.72 ;
    END
  END bist_wdata[35]
  PIN bist_wdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  915.74 0 915.94 0.72 ;
    END
  END bist_wdata[36]
  PIN bist_wdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  916.7 0 916.9 0.72 ;
    END
  END bist_wdata[37]
  PIN bist_wdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  917.66 0 917.86 0.72 ;
    END
  END bist_wdata[38]
  PIN bist_wdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  918.62 0 918.82 0.72 ;
    END
  END bist_wdata[39]
  PIN bist_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  884.06 0 884.26 0.72 ;
    END
  END bist_wdata[3]
  PIN bist_wdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  919.58 0 919.78 0.72 ;
    END
  END bist_wdata[40]
  PIN bist_wdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  920.54 0 920.74 0.72 ;
    END
  END bist_wdata[41]
  PIN bist_wdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  921.5 0 921.7 0.72 ;
    END
  END bist_wdata[42]
  PIN bist_wdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  922.46 0 922.66 0.72 ;
    END
  END bist_wdata[43]
  PIN bist_wdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  923.42 0 923.62 0.72 ;
    END
  END bist_wdata[44]
  PIN bist_wdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  924.38 0 924.58 0.72 ;
    END
  END bist_wdata[45]
  PIN bist_wdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  925.34 0 925.54 0.72 ;
    END
  END bist_wdata[46]
  PIN bist_wdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  926.3 0 926.5 0.72 ;
    END
  END bist_wdata[47]
  PIN bist_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  885.02 0 885.22 0.72 ;
    END
  END bist_wdata[4]
  PIN bist_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  885.98 0 886.18 0.72 ;
    END
  END bist_wdata[5]
  PIN bist_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  886.94 0 887.14 0.72 ;
    END
  END bist_wdata[6]
  PIN bist_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  887.9 0 888.1 0.72 ;
    END
  END bist_wdata[7]
  PIN bist_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  888.86 0 889.06 0.72 ;
    END
  END bist_wdata[8]
  PIN bist_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  889.82 0 890.02 0.72 ;
    END
  END bist_wdata[9]
  PIN bist_wen
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  871.58 0 871.78 0.72 ;
    END
  END bist_wen
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  27.74 0 27.94 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  28.7 0 28.9 0.72 ;
    END
  END core_rst_n
  PIN m_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 591.26 1798.08 591.46 ;
    END
  END m_out_tdata[0]
  PIN m_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 599.66 1798.08 599.86 ;
    END
  END m_out_tdata[10]
  PIN m_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 600.5 1798.08 600.7 ;
    END
  END m_out_tdata[11]
  PIN m_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 601.34 1798.08 601.54 ;
    END
  END m_out_tdata[12]
  PIN m_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 602.18 1798.08 602.38 ;
    END
  END m_out_tdata[13]
  PIN m_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 603.02 1798.08 603.22 ;
    END
  END m_out_tdata[14]
  PIN m_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 603.86 1798.08 604.06 ;
    END
  END m_out_tdata[15]
  PIN m_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 604.7 1798.08 604.9 ;
    END
  END m_out_tdata[16]
  PIN m_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 605.54 1798.08 605.74 ;
    END
  END m_out_tdata[17]
  PIN m_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 606.38 1798.08 606.58 ;
    END
  END m_out_tdata[18]
  PIN m_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 607.22 1798.08 607.42 ;
    END
  END m_out_tdata[19]
  PIN m_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 592.1 1798.08 592.3 ;
    END
  END m_out_tdata[1]
  PIN m_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 608.06 1798.08 608.26 ;
    END
  END m_out_tdata[20]
  PIN m_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 608.9 1798.08 609.1 ;
    END
  END m_out_tdata[21]
  PIN m_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 609.74 1798.08 609.94 ;
    END
  END m_out_tdata[22]
  PIN m_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 610.58 1798.08 610.78 ;
    END
  END m_out_tdata[23]
  PIN m_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 611.42 1798.08 611.62 ;
    END
  END m_out_tdata[24]
  PIN m_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 612.26 1798.08 612.46 ;
    END
  END m_out_tdata[25]
  PIN m_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 613.1 1798.08 613.3 ;
    END
  END m_out_tdata[26]
  PIN m_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 613.94 1798.08 614.14 ;
    END
  END m_out_tdata[27]
  PIN m_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 614.78 1798.08 614.98 ;
    END
  END m_out_tdata[28]
  PIN m_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 615.62 1798.08 615.82 ;
    END
  END m_out_tdata[29]
  PIN m_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 592.94 1798.08 593.14 ;
    END
  END m_out_tdata[2]
  PIN m_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 616.46 1798.08 616.66 ;
    END
  END m_out_tdata[30]
  PIN m_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 617.3 1798.08 617.5 ;
    END
  END m_out_tdata[31]
  PIN m_out_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 618.14 1798.08 618.34 ;
    END
  END m_out_tdata[32]
  PIN m_out_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 618.98 1798.08 619.18 ;
    END
  END m_out_tdata[33]
  PIN m_out_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 619.82 1798.08 620.02 ;
    END
  END m_out_tdata[34]
  PIN m_out_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 620.66 1798.08 620.86 ;
    END
  END m_out_tdata[35]
  PIN m_out_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 621.5 1798.08 621.7 ;
    END
  END m_out_tdata[36]
  PIN m_out_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 622.34 1798.08 622.54 ;
    END
  END m_out_tdata[37]
  PIN m_out_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 623.18 1798.08 623.38 ;
    END
  END m_out_tdata[38]
  PIN m_out_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 624.02 1798.08 624.22 ;
    END
  END m_out_tdata[39]
  PIN m_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 593.78 1798.08 593.98 ;
    END
  END m_out_tdata[3]
  PIN m_out_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 624.86 1798.08 625.06 ;
    END
  END m_out_tdata[40]
  PIN m_out_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 625.7 1798.08 625.9 ;
    END
  END m_out_tdata[41]
  PIN m_out_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 626.54 1798.08 626.74 ;
    END
  END m_out_tdata[42]
  PIN m_out_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 627.38 1798.08 627.58 ;
    END
  END m_out_tdata[43]
  PIN m_out_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 628.22 1798.08 628.42 ;
    END
  END m_out_tdata[44]
  PIN m_out_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 629.06 1798.08 629.26 ;
    END
  END m_out_tdata[45]
  PIN m_out_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 629.9 1798.08 630.1 ;
    END
  END m_out_tdata[46]
  PIN m_out_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 630.74 1798.08 630.94 ;
    END
  END m_out_tdata[47]
  PIN m_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 594.62 1798.08 594.82 ;
    END
  END m_out_tdata[4]
  PIN m_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 595.46 1798.08 595.66 ;
    END
  END m_out_tdata[5]
  PIN m_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 596.3 1798.08 596.5 ;
    END
  END m_out_tdata[6]
  PIN m_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 597.14 1798.08 597.34 ;
    END
  END m_out_tdata[7]
  PIN m_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 597.98 1798.08 598.18 ;
    END
  END m_out_tdata[8]
  PIN m_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 598.82 1798.08 599.02 ;
    END
  END m_out_tdata[9]
  PIN m_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 632.42 1798.08 632.62 ;
    END
  END m_out_tlast
  PIN m_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 633.26 1798.08 633.46 ;
    END
  END m_out_tready
  PIN m_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1797.36 631.58 1798.08 631.78 ;
    END
  END m_out_tvalid
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  138.14 0 138.34 0.72 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  117.02 0 117.22 0.72 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  117.98 0 118.18 0.72 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  118.94 0 119.14 0.72 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  119.9 0 120.1 0.72 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  120.86 0 121.06 0.72 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  121.82 0 122.02 0.72 ;
    END
  END reg_addr[5]
  PIN reg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  113.18 0 113.38 0.72 ;
    END
  END reg_clk
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  139.1 0 139.3 0.72 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  148.7 0 148.9 0.72 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  149.66 0 149.86 0.72 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  150.62 0 150.82 0.72 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  151.58 0 151.78 0.72 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  152.54 0 152.74 0.72 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  153.5 0 153.7 0.72 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  140.06 0 140.26 0.72 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  141.02 0 141.22 0.72 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  141.98 0 142.18 0.72 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  142.94 0 143.14 0.72 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  143.9 0 144.1 0.72 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  144.86 0 145.06 0.72 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  145.82 0 146.02 0.72 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  146.78 0 146.98 0.72 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  147.74 0 147.94 0.72 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  115.1 0 115.3 0.72 ;
    END
  END reg_req
  PIN reg_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  114.14 0 114.34 0.72 ;
    END
  END reg_rst_n
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  122.78 0 122.98 0.72 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  132.38 0 132.58 0.72 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  133.34 0 133.54 0.72 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  134.3 0 134.5 0.72 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  135.26 0 135.46 0.72 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  136.22 0 136.42 0.72 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  137.18 0 137.38 0.72 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  123.74 0 123.94 0.72 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  124.7 0 124.9 0.72 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  125.66 0 125.86 0.72 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  126.62 0 126.82 0.72 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  127.58 0 127.78 0.72 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  128.54 0 128.74 0.72 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  129.5 0 129.7 0.72 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  130.46 0 130.66 0.72 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  131.42 0 131.62 0.72 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  116.06 0 116.26 0.72 ;
    END
  END reg_write
  PIN s_tone_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 508.94 0.72 509.14 ;
    END
  END s_tone_tdata[0]
  PIN s_tone_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 517.34 0.72 517.54 ;
    END
  END s_tone_tdata[10]
  PIN s_tone_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 518.18 0.72 518.38 ;
    END
  END s_tone_tdata[11]
  PIN s_tone_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 519.02 0.72 519.22 ;
    END
  END s_tone_tdata[12]
  PIN s_tone_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 519.86 0.72 520.06 ;
    END
  END s_tone_tdata[13]
  PIN s_tone_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 520.7 0.72 520.9 ;
    END
  END s_tone_tdata[14]
  PIN s_tone_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 521.54 0.72 521.74 ;
    END
  END s_tone_tdata[15]
  PIN s_tone_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 522.38 0.72 522.58 ;
    END
  END s_tone_tdata[16]
  PIN s_tone_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 523.22 0.72 523.42 ;
    END
  END s_tone_tdata[17]
  PIN s_tone_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 524.06 0.72 524.26 ;
    END
  END s_tone_tdata[18]
  PIN s_tone_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 524.9 0.72 525.1 ;
    END
  END s_tone_tdata[19]
  PIN s_tone_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 509.78 0.72 509.98 ;
    END
  END s_tone_tdata[1]
  PIN s_tone_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 525.74 0.72 525.94 ;
    END
  END s_tone_tdata[20]
  PIN s_tone_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 526.58 0.72 526.78 ;
    END
  END s_tone_tdata[21]
  PIN s_tone_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 527.42 0.72 527.62 ;
    END
  END s_tone_tdata[22]
  PIN s_tone_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 528.26 0.72 528.46 ;
    END
  END s_tone_tdata[23]
  PIN s_tone_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 529.1 0.72 529.3 ;
    END
  END s_tone_tdata[24]
  PIN s_tone_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 529.94 0.72 530.14 ;
    END
  END s_tone_tdata[25]
  PIN s_tone_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 530.78 0.72 530.98 ;
    END
  END s_tone_tdata[26]
  PIN s_tone_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 531.62 0.72 531.82 ;
    END
  END s_tone_tdata[27]
  PIN s_tone_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 532.46 0.72 532.66 ;
    END
  END s_tone_tdata[28]
  PIN s_tone_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 533.3 0.72 533.5 ;
    END
  END s_tone_tdata[29]
  PIN s_tone_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 510.62 0.72 510.82 ;
    END
  END s_tone_tdata[2]
  PIN s_tone_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.14 0.72 534.34 ;
    END
  END s_tone_tdata[30]
  PIN s_tone_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 534.98 0.72 535.18 ;
    END
  END s_tone_tdata[31]
  PIN s_tone_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 511.46 0.72 511.66 ;
    END
  END s_tone_tdata[3]
  PIN s_tone_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 512.3 0.72 512.5 ;
    END
  END s_tone_tdata[4]
  PIN s_tone_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 513.14 0.72 513.34 ;
    END
  END s_tone_tdata[5]
  PIN s_tone_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 513.98 0.72 514.18 ;
    END
  END s_tone_tdata[6]
  PIN s_tone_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 514.82 0.72 515.02 ;
    END
  END s_tone_tdata[7]
  PIN s_tone_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 515.66 0.72 515.86 ;
    END
  END s_tone_tdata[8]
  PIN s_tone_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 516.5 0.72 516.7 ;
    END
  END s_tone_tdata[9]
  PIN s_tone_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 536.66 0.72 536.86 ;
    END
  END s_tone_tlast
  PIN s_tone_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 537.5 0.72 537.7 ;
    END
  END s_tone_tready
  PIN s_tone_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 535.82 0.72 536.02 ;
    END
  END s_tone_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  268.7 0 268.9 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  269.66 0 269.86 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  270.62 0 270.82 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  271.58 0 271.78 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  272.54 0 272.74 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  273.5 0 273.7 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  274.46 0 274.66 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  275.42 0 275.62 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  276.38 0 276.58 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  277.34 0 277.54 0.72 ;
    END
  END scan_in[8]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  278.3 0 278.5 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  279.26 0 279.46 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  280.22 0 280.42 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  281.18 0 281.38 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  282.14 0 282.34 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  283.1 0 283.3 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  284.06 0 284.26 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  285.02 0 285.22 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  285.98 0 286.18 0.72 ;
    END
  END scan_out[8]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  267.74 0 267.94 0.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1752.88 11.12 1756.88 1130.44 ;
        RECT  1677.28 11.12 1681.28 1130.44 ;
        RECT  1601.68 11.12 1605.68 1130.44 ;
        RECT  1526.08 11.12 1530.08 1130.44 ;
        RECT  1450.48 11.12 1454.48 1130.44 ;
        RECT  1374.88 11.12 1378.88 1130.44 ;
        RECT  1299.28 11.12 1303.28 1130.44 ;
        RECT  1223.68 11.12 1227.68 1130.44 ;
        RECT  1148.08 11.12 1152.08 1130.44 ;
        RECT  1072.48 11.12 1076.48 1130.44 ;
        RECT  996.88 11.12 1000.88 1130.44 ;
        RECT  921.28 11.12 925.28 1130.44 ;
        RECT  845.68 11.12 849.68 1130.44 ;
        RECT  770.08 11.12 774.08 1130.44 ;
        RECT  694.48 11.12 698.48 1130.44 ;
        RECT  618.88 11.12 622.88 1130.44 ;
        RECT  543.28 11.12 547.28 1130.44 ;
        RECT  467.68 11.12 471.68 1130.44 ;
        RECT  392.08 11.12 396.08 1130.44 ;
        RECT  316.48 11.12 320.48 1130.44 ;
        RECT  240.88 11.12 244.88 1130.44 ;
        RECT  165.28 11.12 169.28 1130.44 ;
        RECT  89.68 11.12 93.68 1130.44 ;
        RECT  14.08 11.12 18.08 1130.44 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1759.88 10.71 1763.88 1130.85 ;
        RECT  1684.28 10.71 1688.28 1130.85 ;
        RECT  1608.68 10.71 1612.68 1130.44 ;
        RECT  1533.08 10.71 1537.08 1130.44 ;
        RECT  1457.48 10.71 1461.48 1130.44 ;
        RECT  1381.88 10.71 1385.88 1130.44 ;
        RECT  1306.28 10.71 1310.28 1130.44 ;
        RECT  1230.68 10.71 1234.68 1130.44 ;
        RECT  1155.08 10.71 1159.08 1130.44 ;
        RECT  1079.48 10.71 1083.48 1130.44 ;
        RECT  1003.88 10.71 1007.88 1130.44 ;
        RECT  928.28 10.71 932.28 1130.44 ;
        RECT  852.68 10.71 856.68 1130.44 ;
        RECT  777.08 10.71 781.08 1130.44 ;
        RECT  701.48 10.71 705.48 1130.44 ;
        RECT  625.88 10.71 629.88 1130.44 ;
        RECT  550.28 10.71 554.28 1130.44 ;
        RECT  474.68 10.71 478.68 1130.44 ;
        RECT  399.08 10.71 403.08 1130.44 ;
        RECT  323.48 10.71 327.48 1130.44 ;
        RECT  247.88 10.71 251.88 1130.44 ;
        RECT  172.28 10.71 176.28 1130.44 ;
        RECT  96.68 10.71 100.68 1130.44 ;
        RECT  21.08 10.71 25.08 1130.85 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1798.08 1130.85 ;
    LAYER Metal2 ;
     RECT  0 0 1798.08 1130.85 ;
    LAYER Metal3 ;
     RECT  0 0 1798.08 1130.85 ;
    LAYER Metal4 ;
     RECT  0 0 1798.08 1130.85 ;
    LAYER Metal5 ;
     RECT  0 0 1798.08 1130.85 ;
    LAYER TopMetal1 ;
     RECT  0 0 1798.08 1130.85 ;
  END
END pnce
END LIBRARY
