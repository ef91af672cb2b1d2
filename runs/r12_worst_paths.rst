Worst path of each path class, run r12
======================================

Generated: ``make worst-paths`` (scripts/worst_paths.tcl) on the build of run r12, the
clean checkout of 35ce5ce, after its ``make signoff``; the tables and the two paths below
are cut from build/pnce/reports/worst_paths_*.txt. Each mode and corner is a session of its
own on 8_final.odb, with sign-off's extraction of that corner and the Liberty that sign-off
reads. The classes are the placement report's (flow/path_classes.tcl); "endpoints" counts
the class's endpoints with a path. In shift mode the SRAM enables are held low, so the
class sram_write has no path there.

::

  worst setup paths by class: mode func, corner slow, 8_final.odb, slow_1p08V_125C.spef
  class             slack ns endpoints  worst path
  lanes                0.308      1760  u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/Q -> u_array.lanes[0].u_lane.operand_b[0][6]$_SDFF_PN0_/D
  accumulate           0.584      1040  u_array.acc_in_re[0][14]$_DFF_P_/Q -> u_array.g33[33]$_SDFFE_PP0P_/D
  accumulate_loop      0.647       977  u_array.g33[14]$_SDFFE_PP0P_/Q -> u_array.g33[33]$_SDFFE_PP0P_/D
  reciprocal           0.871       587  u_recip.norm_shift[0]$_SDFF_PP0_/Q -> u_recip.seed_offset_k[10]$_DFF_P_/D
  solver               0.550      1462  u_solver.round_magnitude[0]$_SDFF_PP1_/Q -> u_solver.d2[15]$_DFFE_PP_/D
  sram_read            0.483       224  channel_banks[1].u_bank.u_macro/A_DOUT[38] -> channel_banks[1].u_bank.dout[38]$_DFF_P_/D
  sram_write           1.650       577  bist_released_before$_DFF_P_/Q -> channel_banks[0].u_bank.u_macro/A_BIST_MEN
  inputs               0.869       236  m_out_tready -> u_output.m_out_tdata[21]$_DFFE_PN0P_/D
  outputs              2.379       125  bist_sampled[50]$_DFF_P_/Q -> scan_out[4]

::

  worst hold paths by class: mode func, corner fast, 8_final.odb, fast_1p32V_m40C.spef
  class             slack ns endpoints  worst path
  lanes                0.124      1760  u_array.lanes[1].u_lane.product_sum[1][20]$_DFF_P_/Q -> u_array.lanes[1].u_lane.product_sum[1][19]$_DFF_P_/SCD
  accumulate           0.146      1040  u_array.acc_in_re[0][20]$_DFF_P_/Q -> u_array.g12_im[19]$_SDFFE_PP0P_/SCD
  accumulate_loop      0.155       977  u_array.b2_im[12]$_SDFFE_PP0P_/Q -> u_array.b3_re[11]$_SDFFE_PP0P_/SCD
  reciprocal           0.143       587  u_recip.seed_offset_k[14]$_DFF_P_/Q -> u_recip.seed_low[7]$_SDFF_PP1_/SCD
  solver               0.136      1462  u_solver.rhs1_re[1]$_DFFE_PP_/Q -> u_solver.l32_re[1]$_DFFE_PP_/SCD
  sram_read            1.715       224  u_decision_bank.u_macro/A_DOUT[4] -> u_decision_bank.dout[4]$_DFF_P_/D
  sram_write           0.082       577  u_intake.bank_din[8]$_DFF_PN0_/Q -> tone_banks[1].u_bank.u_macro/A_DIN[8]
  inputs               0.174       229  bist_sel[1] -> bist_sampled[60]$_DFF_P_/D
  outputs              0.081       125  u_output.m_out_tdata[11]$_DFFE_PN0P_/Q -> m_out_tdata[11]

::

  worst setup paths by class: mode shift, corner slow, 8_final.odb, slow_1p08V_125C.spef
  class             slack ns endpoints  worst path
  lanes               33.037      1760  u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/Q -> u_array.lanes[0].u_lane.operand_b[0][6]$_SDFF_PN0_/D
  accumulate          27.989      1040  scan_in[7] -> u_array.g12_re[34]$_SDFFE_PP0P_/SCD
  accumulate_loop     33.375       977  u_array.g33[14]$_SDFFE_PP0P_/Q -> u_array.g33[33]$_SDFFE_PP0P_/D
  reciprocal          33.599       587  u_recip.norm_shift[0]$_SDFF_PP0_/Q -> u_recip.seed_offset_k[10]$_DFF_P_/D
  solver              33.278      1462  u_solver.round_magnitude[0]$_SDFF_PP1_/Q -> u_solver.d2[15]$_DFFE_PP_/D
  sram_read           33.211       224  channel_banks[1].u_bank.u_macro/A_DOUT[38] -> channel_banks[1].u_bank.dout[38]$_DFF_P_/D
  sram_write               -         0  no paths
  inputs              26.197       229  m_out_tready -> u_output.m_out_tdata[21]$_DFFE_PN0P_/D
  outputs             28.407       125  bist_sampled[50]$_DFF_P_/Q -> scan_out[4]

::

  worst hold paths by class: mode shift, corner fast, 8_final.odb, fast_1p32V_m40C.spef
  class             slack ns endpoints  worst path
  lanes                0.124      1760  u_array.lanes[1].u_lane.product_sum[1][20]$_DFF_P_/Q -> u_array.lanes[1].u_lane.product_sum[1][19]$_DFF_P_/SCD
  accumulate           0.146      1040  u_array.acc_in_re[0][20]$_DFF_P_/Q -> u_array.g12_im[19]$_SDFFE_PP0P_/SCD
  accumulate_loop      0.155       977  u_array.b2_im[12]$_SDFFE_PP0P_/Q -> u_array.b3_re[11]$_SDFFE_PP0P_/SCD
  reciprocal           0.143       587  u_recip.seed_offset_k[14]$_DFF_P_/Q -> u_recip.seed_low[7]$_SDFF_PP1_/SCD
  solver               0.136      1462  u_solver.rhs1_re[1]$_DFFE_PP_/Q -> u_solver.l32_re[1]$_DFFE_PP_/SCD
  sram_read            1.715       224  u_decision_bank.u_macro/A_DOUT[4] -> u_decision_bank.dout[4]$_DFF_P_/D
  sram_write               -         0  no paths
  inputs               0.174       229  bist_sel[1] -> bist_sampled[60]$_DFF_P_/D
  outputs              0.081       125  u_output.m_out_tdata[11]$_DFFE_PN0P_/Q -> m_out_tdata[11]

Worst setup path, func mode, slow corner (class lanes)
------------------------------------------------------

::

  Startpoint: u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_array.lanes[0].u_lane.operand_b[0][6]$_SDFF_PN0_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max
  
  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                              0.000    0.000   clock core_clk (rise edge)
                              2.235    2.235   clock network delay (propagated)
                     0.035    0.000    2.235 ^ u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       2    0.039    0.147    0.459    2.694 v u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       4    0.153    0.071    0.196    2.890 v place21389/X (sg13g2_buf_16)
      10    0.199    0.142    0.264    3.154 v place21388/X (sg13g2_buf_8)
       2    0.008    0.065    0.161    3.316 ^ _097260_/Y (sg13g2_inv_2)
       2    0.013    0.280    0.311    3.626 v _100893_/Y (sg13g2_nand4_1)
       2    0.011    0.120    0.197    3.824 ^ _100895_/Y (sg13g2_nor2_2)
       1    0.004    0.110    0.147    3.971 v _100897_/Y (sg13g2_nand3_1)
       2    0.015    0.043    0.164    4.134 v rebuffer29015/X (sg13g2_buf_4)
       3    0.022    0.169    0.164    4.298 ^ _100899_/Y (sg13g2_nor2_2)
       2    0.012    0.102    0.141    4.439 v _100902_/Y (sg13g2_nand2_2)
       2    0.015    0.141    0.155    4.594 ^ _100904_/Y (sg13g2_nor2_2)
       3    0.073    0.133    0.156    4.750 v _100906_/Y (sg13g2_inv_4)
       2    0.009    0.100    0.143    4.893 ^ _100908_/Y (sg13g2_nor2_2)
       1    0.010    0.206    0.199    5.093 v _100916_/Y (sg13g2_nand3_1)
       2    0.009    0.112    0.145    5.238 ^ _100920_/Y (sg13g2_nand2_1)
       4    0.027    0.101    0.207    5.445 ^ place16907/X (sg13g2_buf_2)
       3    0.014    0.093    0.127    5.572 v _100931_/Y (sg13g2_inv_1)
       4    0.019    0.163    0.185    5.757 ^ _100972_/Y (sg13g2_a21oi_2)
       1    0.009    0.072    0.186    5.943 ^ rebuffer30317/X (sg13g2_buf_1)
       8    0.036    0.049    0.141    6.084 ^ place16687/X (sg13g2_buf_8)
       1    0.002    0.074    0.072    6.156 v _101694_/Y (sg13g2_o21ai_1)
       2    0.071    0.368    0.384    6.540 v place16481/X (sg13g2_buf_1)
       1    0.008    0.268    0.394    6.934 ^ _101713_/Y (sg13g2_a221oi_1)
       2    0.040    0.261    0.365    7.299 ^ place16413/X (sg13g2_buf_1)
       1    0.029    0.557    0.590    7.889 v _103433_/Y (sg13g2_nand4_1)
       2    0.121    0.180    0.418    8.307 v place16334/X (sg13g2_buf_4)
                     0.188    0.031    8.338 v u_array.lanes[0].u_lane.operand_b[0][6]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       8.338   data arrival time
  
                              7.272    7.272   clock core_clk (rise edge)
                              1.905    9.177   clock network delay (propagated)
                             -0.220    8.957   clock uncertainty
                              0.083    9.039   clock reconvergence pessimism
                                       9.039 ^ u_array.lanes[0].u_lane.operand_b[0][6]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                             -0.393    8.647   library setup time
                                       8.647   data required time
  ---------------------------------------------------------------------------------
                                       8.647   data required time
                                      -8.338   data arrival time
  ---------------------------------------------------------------------------------
                                       0.308   slack (MET)
  
Worst hold path, func mode, fast corner (class outputs)
-------------------------------------------------------

::

  Startpoint: u_output.m_out_tdata[11]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: m_out_tdata[11] (output port clocked by core_clk)
  Path Group: core_clk
  Path Type: min
  
  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                              0.000    0.000   clock core_clk (rise edge)
                              0.803    0.803   clock network delay (propagated)
                     0.016    0.000    0.803 ^ u_output.m_out_tdata[11]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       3    0.015    0.044    0.143    0.946 v u_output.m_out_tdata[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
       1    0.014    0.024    0.062    1.007 v output28836/X (sg13g2_buf_2)
                     0.024    0.001    1.008 v m_out_tdata[11] (out)
                                       1.008   data arrival time
  
                              0.000    0.000   clock core_clk (rise edge)
                              0.877    0.877   clock network delay (propagated)
                              0.050    0.927   clock uncertainty
                              0.000    0.927   clock reconvergence pessimism
                                       0.927 ^ u_array.lanes[0].u_lane.product_sum[3][27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.000    0.927   output external delay
                                       0.927   data required time
  ---------------------------------------------------------------------------------
                                       0.927   data required time
                                      -1.008   data arrival time
  ---------------------------------------------------------------------------------
                                       0.081   slack (MET)
  
  
  Startpoint: u_regs.reg_ack$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by reg_clk)
  Endpoint: reg_ack (output port clocked by reg_clk)
  Path Group: reg_clk
  Path Type: min
  
  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                              0.000    0.000   clock reg_clk (rise edge)
                              0.203    0.203   clock network delay (propagated)
                     0.017    0.000    0.203 ^ u_regs.reg_ack$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       2    0.011    0.042    0.133    0.337 ^ u_regs.reg_ack$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1    0.018    0.032    0.063    0.400 ^ output28884/X (sg13g2_buf_2)
                     0.032    0.001    0.401 ^ reg_ack (out)
                                       0.401   data arrival time
  
                              0.000    0.000   clock reg_clk (rise edge)
                              0.206    0.206   clock network delay (propagated)
                              0.050    0.256   clock uncertainty
                              0.000    0.256   clock reconvergence pessimism
                                       0.256 ^ u_regs.reg_rdata[6]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                              0.000    0.256   output external delay
                                       0.256   data required time
  ---------------------------------------------------------------------------------
                                       0.256   data required time
                                      -0.401   data arrival time
  ---------------------------------------------------------------------------------
                                       0.145   slack (MET)
  
