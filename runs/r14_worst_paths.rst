Worst path of each path class, run r14
======================================

Generated: scripts/worst_paths.tcl with the settings that ``make worst-paths`` gives it,
on the build of run r14 (the clean checkout of d222c9f) after its ``make signoff``; the
tables and the two paths below are cut from its worst_paths_*.txt reports. Each mode and corner is a session of its
own on 8_final.odb, with sign-off's extraction of that corner and the Liberty that sign-off
reads. The classes are the placement report's (flow/path_classes.tcl); "endpoints" counts
the class's endpoints with a path. In shift mode the SRAM enables are held low, so the
class sram_write has no path there. The same script on r13's build gave the same tables.

::

  worst setup paths by class: mode func, corner slow, 8_final.odb, slow_1p08V_125C.spef
  class             slack ns endpoints  worst path
  lanes                0.421      1753  u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/Q -> u_array.lanes[0].u_lane.operand_b[0][4]$_SDFF_PN0_/D
  accumulate           0.306      1040  u_array.acc_in_re[0][5]$_DFF_P_/Q -> u_array.g22[38]$_SDFFE_PP0P_/D
  accumulate_loop      0.609       971  u_array.g22[3]$_SDFFE_PP0P_/Q -> u_array.g22[38]$_SDFFE_PP0P_/D
  reciprocal           0.438       595  u_recip.seed_low[6]$_SDFF_PP1_/Q -> u_recip.prod_high[15]$_DFF_P_/D
  solver               0.662      1492  u_solver.minuend_select[4]$_DFF_P_/Q -> u_solver.rhs1_re[11]$_DFFE_PP_/D
  sram_read            0.576       224  channel_banks[1].u_bank.u_macro/A_DOUT[13] -> channel_banks[1].u_bank.dout[13]$_DFF_P_/D
  sram_write           2.296       577  u_sequencer.pass_copy_q[0]$_DFF_PN1_/Q -> tone_banks[0].u_bank.u_macro/A_MEN
  inputs               0.749       236  m_out_tready -> u_output.m_out_tdata[25]$_DFFE_PN0P_/D
  outputs              2.347       125  u_array.g12_re[25]$_SDFFE_PP0P_/Q -> scan_out[6]

::

  worst hold paths by class: mode func, corner fast, 8_final.odb, fast_1p32V_m40C.spef
  class             slack ns endpoints  worst path
  lanes                0.116      1753  u_array.lanes[0].u_lane.product_carry[2][17]$_DFF_P_/Q -> u_array.lanes[0].u_lane.product_sum[2][15]$_DFF_P_/SCD
  accumulate           0.114      1040  u_array.g33[28]$_SDFFE_PP0P_/Q -> u_array.g12_re[27]$_SDFFE_PP0P_/SCD
  accumulate_loop      0.114       971  u_array.g33[28]$_SDFFE_PP0P_/Q -> u_array.g12_re[27]$_SDFFE_PP0P_/SCD
  reciprocal           0.131       595  u_recip.prod_low[8]$_DFF_P_/Q -> u_recip.prod_low[6]$_DFF_P_/SCD
  solver               0.133      1492  u_solver.l31_re[15]$_DFFE_PP_/Q -> u_solver.l21_re[15]$_DFFE_PP_/SCD
  sram_read            1.687       224  u_decision_bank.u_macro/A_DOUT[7] -> u_decision_bank.dout[7]$_DFF_P_/D
  sram_write           0.081       577  u_intake.bank_din[13]$_DFF_PN0_/Q -> tone_banks[1].u_bank.u_macro/A_DIN[13]
  inputs               0.166       229  bist_wdata[4] -> bist_sampled[7]$_DFF_P_/D
  outputs              0.121       125  u_output.m_out_tdata[45]$_DFFE_PN0P_/Q -> m_out_tdata[45]

::

  worst setup paths by class: mode shift, corner slow, 8_final.odb, slow_1p08V_125C.spef
  class             slack ns endpoints  worst path
  lanes               33.149      1753  u_array.lanes[0].u_lane.sum[0][3]$_DFF_P_/Q -> u_array.lanes[0].u_lane.operand_b[0][4]$_SDFF_PN0_/D
  accumulate          27.947      1040  scan_in[6] -> u_array.g12_re[19]$_SDFFE_PP0P_/SCD
  accumulate_loop     33.337       971  u_array.g22[3]$_SDFFE_PP0P_/Q -> u_array.g22[38]$_SDFFE_PP0P_/D
  reciprocal          33.166       595  u_recip.seed_low[6]$_SDFF_PP1_/Q -> u_recip.prod_high[15]$_DFF_P_/D
  solver              33.390      1492  u_solver.minuend_select[4]$_DFF_P_/Q -> u_solver.rhs1_re[11]$_DFFE_PP_/D
  sram_read           33.304       224  channel_banks[1].u_bank.u_macro/A_DOUT[13] -> channel_banks[1].u_bank.dout[13]$_DFF_P_/D
  sram_write               -         0  no paths
  inputs              26.077       229  m_out_tready -> u_output.m_out_tdata[25]$_DFFE_PN0P_/D
  outputs             28.375       125  u_array.g12_re[25]$_SDFFE_PP0P_/Q -> scan_out[6]

::

  worst hold paths by class: mode shift, corner fast, 8_final.odb, fast_1p32V_m40C.spef
  class             slack ns endpoints  worst path
  lanes                0.116      1753  u_array.lanes[0].u_lane.product_carry[2][17]$_DFF_P_/Q -> u_array.lanes[0].u_lane.product_sum[2][15]$_DFF_P_/SCD
  accumulate           0.113      1040  u_array.g33[28]$_SDFFE_PP0P_/Q -> u_array.g12_re[27]$_SDFFE_PP0P_/SCD
  accumulate_loop      0.113       971  u_array.g33[28]$_SDFFE_PP0P_/Q -> u_array.g12_re[27]$_SDFFE_PP0P_/SCD
  reciprocal           0.131       595  u_recip.prod_low[8]$_DFF_P_/Q -> u_recip.prod_low[6]$_DFF_P_/SCD
  solver               0.133      1492  u_solver.l31_re[15]$_DFFE_PP_/Q -> u_solver.l21_re[15]$_DFFE_PP_/SCD
  sram_read            1.687       224  u_decision_bank.u_macro/A_DOUT[7] -> u_decision_bank.dout[7]$_DFF_P_/D
  sram_write               -         0  no paths
  inputs               0.166       229  bist_wdata[4] -> bist_sampled[7]$_DFF_P_/D
  outputs              0.121       125  u_output.m_out_tdata[45]$_DFFE_PN0P_/Q -> m_out_tdata[45]

Worst setup path, func mode, slow corner (class accumulate)
-----------------------------------------------------------

::

  Startpoint: u_array.acc_in_re[0][5]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_array.g22[38]$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: max

  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                              0.000    0.000   clock core_clk (rise edge)
                              2.113    2.113   clock network delay (propagated)
                     0.045    0.000    2.113 ^ u_array.acc_in_re[0][5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       7    0.061    0.394    0.596    2.709 ^ u_array.acc_in_re[0][5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       6    0.034    0.227    0.380    3.090 ^ place19569/X (sg13g2_buf_1)
       2    0.008    0.086    0.137    3.227 v _116998_/Y (sg13g2_nor2_1)
       2    0.012    0.175    0.198    3.424 ^ _117003_/Y (sg13g2_nor2_1)
       2    0.013    0.066    0.102    3.527 v _117005_/Y (sg13g2_inv_2)
       1    0.004    0.083    0.103    3.629 ^ _117007_/Y (sg13g2_nor2_1)
       1    0.005    0.044    0.071    3.700 v _117009_/Y (sg13g2_inv_1)
       2    0.024    0.399    0.372    4.073 ^ _117035_/Y (sg13g2_o21ai_1)
       2    0.020    0.179    0.273    4.346 v _117059_/Y (sg13g2_a21oi_2)
       2    0.019    0.339    0.375    4.721 ^ _117064_/Y (sg13g2_o21ai_1)
       2    0.010    0.171    0.262    4.983 v _117303_/Y (sg13g2_a21oi_1)
       1    0.004    0.126    0.183    5.166 ^ _117307_/Y (sg13g2_o21ai_1)
       2    0.095    0.308    0.360    5.526 ^ place14733/X (sg13g2_buf_2)
       6    0.129    0.130    0.305    5.831 ^ wire26938/X (sg13g2_buf_8)
       1    0.013    0.162    0.243    6.074 v _117324_/Y (sg13g2_a21oi_1)
       2    0.012    0.079    0.199    6.273 v place14601/X (sg13g2_buf_1)
       1    0.009    0.178    0.218    6.491 ^ _117329_/Y (sg13g2_o21ai_1)
       3    0.046    0.060    0.198    6.689 ^ rebuffer25766/X (sg13g2_buf_8)
       2    0.021    0.230    0.235    6.925 v _118791_/Y (sg13g2_a21oi_1)
       2    0.029    0.477    0.513    7.438 ^ _118794_/Y (sg13g2_o21ai_1)
       3    0.027    0.230    0.336    7.774 v _119180_/Y (sg13g2_a21oi_2)
       1    0.006    0.172    0.239    8.013 ^ _124882_/Y (sg13g2_o21ai_1)
       1    0.004    0.104    0.221    8.234 ^ _124884_/X (sg13g2_xor2_1)
       1    0.004    0.098    0.125    8.358 v _124888_/Y (sg13g2_a21oi_1)
                     0.098    0.000    8.359 v u_array.g22[38]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                       8.359   data arrival time

                              7.272    7.272   clock core_clk (rise edge)
                              1.895    9.167   clock network delay (propagated)
                             -0.220    8.947   clock uncertainty
                              0.080    9.027   clock reconvergence pessimism
                                       9.027 ^ u_array.g22[38]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                             -0.362    8.665   library setup time
                                       8.665   data required time
  ---------------------------------------------------------------------------------
                                       8.665   data required time
                                      -8.359   data arrival time
  ---------------------------------------------------------------------------------
                                       0.306   slack (MET)

Worst hold path, func mode, fast corner (class sram_write)
----------------------------------------------------------

::

  Startpoint: u_intake.bank_din[13]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: tone_banks[1].u_bank.u_macro
            (rising edge-triggered flip-flop clocked by core_clk)
  Path Group: core_clk
  Path Type: min

  Fanout      Cap     Slew    Delay     Time   Description
  ---------------------------------------------------------------------------------
                              0.000    0.000   clock core_clk (rise edge)
                              0.817    0.817   clock network delay (propagated)
                     0.017    0.000    0.817 ^ u_intake.bank_din[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
       2    0.017    0.041    0.148    0.965 ^ u_intake.bank_din[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       2    0.024    0.073    0.286    1.251 ^ hold26515/X (sg13g2_dlygate4sd3_1)
       2    0.075    0.104    0.119    1.370 ^ place18414/X (sg13g2_buf_2)
       1    0.005    0.020    0.089    1.459 ^ sram_pin_buffer_36926162/X (sg13g2_buf_2)
                     0.026    0.000    1.459 ^ tone_banks[1].u_bank.u_macro/A_DIN[13] (RM_IHPSG13_1P_256x32_c2_bm_bist)
                                       1.459   data arrival time

                              0.000    0.000   clock core_clk (rise edge)
                              1.022    1.022   clock network delay (propagated)
                              0.050    1.072   clock uncertainty
                             -0.036    1.035   clock reconvergence pessimism
                                       1.035 ^ tone_banks[1].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
                              0.343    1.378   library hold time
                                       1.378   data required time
  ---------------------------------------------------------------------------------
                                       1.378   data required time
                                      -1.459   data arrival time
  ---------------------------------------------------------------------------------
                                       0.081   slack (MET)
