Worst paths of the closing layout
=================================

The five worst setup paths of each clock at the slow corner and the five
worst hold paths at the fast corner, read with ``make worst-paths`` on the
closing layout (commit fc3744b, func mode, extracted wires, derates and
uncertainty in). Levels count the cells between the launching register or
port and the capturing register. Cell delay includes the load that each
wire puts on its driver, and wire delay is the RC delay of the wires alone.

Setup, slow corner
------------------

::

    dsp_clk
      slack levels   cell   wire  start -> end
      0.214     21  8.107  0.001  g_lane[29].low_product[8] -> g_lane[29].product_q[26]
      0.249     29  8.005  0.005  g_lane[27].position_sample[11] -> g_lane[26].g_tap[0].tap_value[23]
      0.298     20  8.165  0.005  g_lane[1].product_q[5] -> u_ec_core.sum_1[0][29]
      0.299     30  7.965  0.005  g_lane[27].position_sample[11] -> g_lane[26].g_tap[0].tap_value[21]
      0.304     20  8.288  0.002  g_lane[32].operand_tap_q[2] -> g_lane[32].low_product[17]
    cnv_clk
      2.746      1  0.162  0.000  adc_data[7] -> u_cnv_link.adc_capture[7]
      (four more ADC bits within 6 ps)
    hclk
      0.303     24  5.223  0.047  ahb_wdata[5] -> u_ahb_regs.rdata_q[4]
      0.400     25  5.021  0.040  ahb_wdata[6] -> u_ahb_regs.rdata_q[17]
      0.405     25  5.111  0.045  ahb_wdata[5] -> u_ahb_regs.rdata_q[1]
      0.407     25  5.017  0.040  ahb_wdata[6] -> u_ahb_regs.rdata_q[21]
      0.414     25  5.002  0.040  ahb_wdata[6] -> u_ahb_regs.rdata_q[19]

Every dsp_clk path is arithmetic inside one lane or between neighbouring
lanes: the second stage of the tap product (``low_product`` to
``product_q``), the first stage of the multiplier, the first adder level of
the lane sum (``product_q`` to ``sum_1``) and the tap update (29 and 30
levels). Cells take over 99% of each path. No path is set by a long wire or
by clock skew between its registers. The hclk paths are the register port's
write data through the read multiplexer into ``rdata_q``. The cnv_clk paths
are the ADC inputs against their port budget.

Hold, fast corner
-----------------

::

    dsp_clk
      0.093      2  0.155  0.003  tx_data[1] -> u_ce_unit.u_writer.queue_data[0][1]
      0.096      2  0.156  0.003  tx_data[1] -> u_ce_unit.u_writer.queue_data[1][1]
      0.104      1  0.294  0.001  u_ec_core.sum_1[7][29] -> g_lane[28].product_q[1]
      0.107      2  0.177  0.003  tx_data[3] -> u_ce_unit.u_writer.queue_data[0][3]
      0.107      1  0.292  0.001  g_lane[27].low_product[2] -> g_lane[27].product_q[2]
    cnv_clk
      0.160      0  0.190  0.000  u_cnv_reset_sync.sync_meta -> sync_out
      (four more synchronizer stages, 0.186 to 0.192)
    hclk
      0.122      2  0.195  0.000  ahb_ready -> u_ahb_regs.ready_history[0]
      0.151      0  0.187  0.000  u_hclk_reset_sync.sync_meta -> sync_out
      0.160      4  0.234  0.001  ahb_write -> u_ahb_regs.write_pending
      0.172      0  0.191  0.000  u_ahb_regs.rdata_q[25] -> rdata_q[18]
      0.179      4  0.253  0.000  ahb_ready -> u_ahb_regs.response_state[1]

The closest hold paths are transmit and AHB inputs into their first
registers, against the port budgets, and register-to-register paths with no
logic between them, all within a few picoseconds of the flow's hold margin
of 0.1 ns.

The drop of 0.15 ns in the layout of commit 408c76c
---------------------------------------------------

The same report on the two earlier layouts shows where the 0.15 ns went.
The worst path of both is a lane's multiplier (``operand`` to
``low_product``). In the layout of commit 408c76c it ran through lane 15 with
21 levels and 8.449 ns of cells, and in the layout before it through lane 40
with 19 levels and 8.110 ns. Data arrived 0.40 ns later, and the capture
clock 0.05 ns later. The lanes share one RTL, so the extra two levels came
from timing repair, which rebuilds each lane's cones on its own, and not
from the floorplan's wires, which take under 0.01 ns of either path.

Fixes
-----

None was needed. Each path meets with 0.09 ns or more at the flow's own
extraction, and sign-off gives setup +0.240 ns and hold +0.079 ns on this
layout (``build/signoff_final_quick``, the typical SRAM views make both
estimates). The paths show no wire, skew or clock-tree cause that the
layout could remove, and shortening the lane arithmetic would change the
frozen RTL. No ECO stage was run, because no path fails.
