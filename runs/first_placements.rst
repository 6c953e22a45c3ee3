First placements (P1, P2)
=========================

P1 was the first synthesis and placement of the whole RTL, with two round units, taken while unit edits were still in progress in the checkout. It gave 91,543 cells against the plan's 50,000. The masked core came out at about 29,000 cells, twice its estimate, and the controllers, address unit, seed store and ports at about 37,000 against 14,000 (cells.rst has the split). Neither was cut to fit.

The plan sets ROUND_UNITS once, after the first synthesis, to the value in 1 to 3 that brings the total nearest 50,000. One unit removes about 8,000 cells of ring, so we set R = 1 (commit 4eb82bb). The WOTS+ bound then becomes 660 x 24 = 15,840 cycles per key, and the stage-balance target has a single unit to compare.

P2 placed the one-unit design. Every violation was an AXI4-Lite output of the control domain:

::

  s_axil_awready  -30.1 ps
  s_axil_wready   -28.1 ps
  s_axil_bvalid   -23.9 ps
  s_axil_arready  -23.8 ps
  s_axil_rvalid   -23.3 ps

Each path started at ``u_clocks.u_ctrl_reset_sync.stage2_q``, a clk_core register, and went through the output's reset gate to the port. A core launch gives such a path 941 - 850 - 28 = 63 ps, so no placement can meet it. The fix was in the RTL (67e3bf3): the register file takes copies of both synchronized resets (its own and the core's) at a control clock edge, resets itself from them and gates its ready and valid outputs with them. A transfer at the edge that first sees a reset is then still served by logic that is not in reset, which keeps the DR-6 rule. The interface note on AXI4-Lite writes during a core reset was changed to match. P3 shows the result.
