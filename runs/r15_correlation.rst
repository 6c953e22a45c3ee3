Release 1.4.1: setup correlation between the flow and sign-off
===============================================================

The derivative's worst setup path in R14 was ``m_axis_tready`` into OUT1's address, +20.6 ps in sign-off. The run records said that the flow's final report read +30.8 ps on the same database. That was a misreading: ``report_check_types -max_delay -min_delay`` lists the hold groups first, and +30.77 ps is the flow's hold at SS. The flow's final setup at SS on D5 was +8.01 ps on the same path, so the flow read it 12.6 ps worse than sign-off, not better. The figures below come from the flow's final reports at SS in func, from sign-off's ``timing/func/SS`` reports of the same DEF, and from timing runs that swapped one input at a time (parasitics, the order in which the constraints are read). Every run read the same libraries, constraints and derates (5% on cells and wires, 10% on the SRAMs, 28 ps setup uncertainty), and drove the inputs with BUFx2.

The worst path, side by side
----------------------------

D5 (final DEF 1a8e1e9e…, R14's sign-off), ``m_axis_tready`` to ``u_stream_out.u_out1.u_macro/addr_in[5]``. Times in ps.

.. list-table::
   :header-rows: 1

   * - line
     - flow's final, as run
     - flow, constraints read after the SPEF
     - sign-off (R14)
   * - reference register of the port budgets
     - ``u_ring.gen_unit[1].u_unit.gen_lane[4].lane_q[10]``
     - ``u_addr.gen_block_word[2].block_word_q[60]``
     - ``u_arbiter.load_data_q[62]``
   * - its clock arrival, early : late
     - 275.2 : 321.6
     - 267.4 : 309.6
     - late 311.4
   * - mean register arrival
     - 288.5
     - 288.5
     - 288.4
   * - input delay, from the reference's late arrival
     - 420, at 741.6
     - 420, at 729.6
     - 420, at 731.4
   * - port, driver BUFx2 (delay, slew)
     - 6.1, 18.0
     - 6.1, 18.0
     - 6.4, 18.0
   * - data path, 12 cells (INVx4 load 20.4 / 22.7 fF)
     - 425.1
     - 425.1
     - 422.5
   * - arrival at the macro
     - 1172.8
     - 1160.8
     - 1160.3
   * - capture clock at OUT1
     - 941 + 317.8
     - 941 + 317.8
     - 941 + 317.9
   * - uncertainty, setup
     - 28, 50
     - 28, 50
     - 28, 50
   * - slack
     - **+8.0**
     - **+20.0**
     - **+20.6**

The capture clock and every line but the reference agree to within a picosecond. The 12 ps came from the reference register. The clock-arrival procedure that the constraints call (sign-off's sdc.tcl) picks the register whose clock arrives nearest the mean, and it picks when the SDC is read. The flow's post-tree stages read the SDC before their parasitics (final.tcl read it before the SPEF), so the pick was made on clock arrivals without wires. After the SPEF was read, the register that it had picked arrived 33 ps after the mean. An input's delay counts from that register's late arrival, so each input path read 12 ps late, and each output's required time 12 ps early. Placement and the tree stage had no such error, because before the tree the procedure returns no reference at all.

The rest of the endpoints
-------------------------

On the same D5 database, the 20 worst setup endpoints by sign-off (``scripts/setup_correlation.py``):

- Flow as run: 20 of 20 were more than 2 ps from sign-off. The port paths were 10.4 to 18.4 ps worse, and the register paths 4.9 to 10.7 ps worse.
- Constraints read after the SPEF, same flow SPEF: the worst path is within 0.6 ps, and so are five other port endpoints within 2 ps. 14 stay over 2 ps, all on the pessimistic side. The register paths did not move, by 5 to 13.5 ps (``u_verify.u_wots.checksum_q[8]`` 25.5 against 33.5).

Timing the flow's database in the flow's timer with sign-off's SPEF in place of the flow's own moved ``checksum_q[8]`` from 25.5 to 33.4 ps, against sign-off's 33.5. The rest of the gap is extraction. The router's extraction and sign-off's read the same DEF with the same rules file, and on D5 they give these results:

.. list-table::
   :header-rows: 1

   * - 96,531 nets, SS
     - the flow's extraction
     - sign-off's extraction
   * - mean net capacitance
     - 2.644 fF
     - 2.450 fF (-7.3%)
   * - mean net resistance
     - 473.9 ohm
     - 481.7 ohm (+1.6%)

Sign-off sets the via cuts' resistance before it extracts, and the flow's parasitics script gives the same values to its estimates. The capacitance gap stays with the router's extraction whatever its other versions and coupling options are. The trials are listed in tools/logs/extraction_trials.txt. So the flow reads wire-heavy paths 5 to 10 ps worse than sign-off. It repairs them early and leaves margin that sign-off then sees.

The fix
-------

``SDC_AFTER_PARASITICS = 1`` (flow/settings.mk, set only in flow/settings_r2.mk) makes each stage after the tree read its constraints once the stage's wires are estimated or extracted. That is after the placement estimate in the tree stage and the shift-mode hold stage, after the global routes' estimate in the routing stage, after the extracted SPEF in the route ECO passes, and after the SPEF in the final reports. The pick then uses the latencies that the stage times with. Where two corners are loaded (routing and the route ECO), the procedure picks the register that stays nearest the mean at both. With the setting left unset the scripts run as before. Release 1.1.1's, 1.2's and the grade's final DEFs were rebuilt afterwards and are unchanged (3e3d2a53…, e5b5991c…, ffe86e97…). The final stage also writes its worst setup endpoints (``endpoints_SS.txt``). ``make r2_check_setup_correlation`` sets them beside the sign-off run's worst 20, and its bad case, which drops the worst endpoint, fails.

D6: the derivative laid out again
---------------------------------

D6 is the derivative's flow from synthesis with the setting on and nothing else changed (final DEF cedce312…). Synthesis, floorplan and placement are D5's. The floorplan check gives the same shares: masked core 93.5% west, ring 98.9% in its region. From the tree on, the stages saw the port paths as they are. Sign-off's figures are from ``signoff run signoff/qujing_slh_r2.toml --only slack,electrical,clocks,power,ir`` on the working tree's D6, and the integrated run R15 repeats them on a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - D5 (R14)
     - D6
   * - flow's final setup SS, worst
     - +8.0 ps (port path)
     - +22.8 ps (``u_sign.u_wots.checksum_q[6]``)
   * - sign-off setup SS, worst
     - +20.6 ps (port path)
     - +32.7 ps (``u_sign.u_wots.checksum_q[6]``)
   * - gap on the worst path
     - -12.6 ps
     - -9.9 ps, extraction
   * - 20 worst endpoints within 2 ps
     - 0 of 20
     - 1 of 20 (below)
   * - flow's hold FF / sign-off hold FF
     - +12.1 / +11.3 ps
     - +12.1 / +10.1 ps (NB1 ``wd_in[135]`` from the arbiter)
   * - sign-off hold SS
     - +29.9 ps
     - +23.3 ps
   * - power, workload at TT
     - 68.06 mW
     - 68.20 mW
   * - SLVT share (own check)
     - 4.3%
     - 9.5%
   * - hold cells (SRAM class)
     - 2,409 (1,120)
     - 2,593 (1,136)
   * - utilization after routing (own, < 48%)
     - 48.8%
     - 48.9%
   * - stage balance, unit 0 / loop (own)
     - 745.1 / 792.3 ps, spread 47.2
     - 749.3 / 761.4 ps, spread 12.1
   * - register loads (own)
     - 49
     - 49
   * - clock-path transition SS / FF (own)
     - 72.6 / 46.4 ps
     - 72.8 / 55.4 ps

The global routes still read the clocks late: the reset bound read +10.4 ps after the routing stage's repair and +65.4 ps on the extracted wires. So the repair on global routes spent SLVT cells on port paths, which the extracted wires did not need, and the SLVT share rose from 4.3% to 9.5% with 0.14 mW more power. The worst setup path is now a register path inside the signing WOTS+ checksum. The flow reads it 9.9 ps worse than sign-off, all from extraction.

On D6 the flow's final setup at SS and sign-off's are 20 endpoints apart by more than 2 ps but one (``u_stream_out.u_out1.u_macro/addr_in[4]``, -1.7 ps). The register paths are 8.7 to 9.9 ps worse in the flow, the port paths into OUT1 4.4 to 9.0 ps worse, and OUT1's chip enable 2.3 ps better. With sign-off's SPEF in the flow's timer, the ten register paths agree within 0.5 ps. The ten port paths differ by 2.0 to 2.6 ps, all on the pessimistic side. The procedure's two versions (the one for the flow's timer and the one for sign-off's) still pick different registers nearest the mean: ``u_sign.u_treehash.prf_sel[0]`` in the flow and ``u_addr.prf_adrs_q[23]`` in sign-off, 2.1 ps apart. That residue is within sign-off's procedure, which the project does not change.

Release 1.2 and the grade
-------------------------

Neither was laid out again. Their final stage now writes the endpoint report, so the comparison reads their rebuilt final databases (byte for byte R12's and R13a's DEFs) with the constraints read before the SPEF, as their flows ran.

- Grade (build/1125/final against sign-off's timing from R13's release run on the same DEF): worst +15.9 ps in the flow against +19.5 ps in sign-off. 18 of the 20 worst endpoints are more than 2 ps apart. The port paths from ``m_axis_tready`` are 2.3 to 5.9 ps worse in the flow, the WOTS+ checksum paths 7.7 to 8.4 ps worse, and the two reset synchronizer bounds 4.1 to 4.3 ps better.
- Release 1.2 (build/capture_final against sign-off's timing in the integrated run R15, same DEF e5b5991c…): worst +27.8 ps in the flow against +34.9 ps in sign-off, both on ``u_sign.u_wots.checksum_q[8]``. All 20 of the worst endpoints are more than 2 ps apart, and all on the pessimistic side. The WOTS+ checksum paths are 6.4 to 7.3 ps worse in the flow, the port paths from ``m_axis_tready`` 5.5 to 6.2 ps, the address unit's and the node buffers' paths 10.6 to 12.7 ps, and the input stream's ready register (from ``u_addr.fill_q[2]``) 20.6 ps.

doc/integration.rst says what an integrator should read into these figures.
