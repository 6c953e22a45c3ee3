Placement after cloning (P4)
============================

P4 is the placement that a CI rehearsal made from a clean clone at 88ca8f3, with the ring's entry selects cloned per quarter and half lane, the block assembly's start and node-take selects cloned per quarter word, the seed store's constant word selects and the faster masked core description. Synthesis gave 84,399 cells (986 more than P3, most of them the clones and their buffers). Setup at the slow corner is met:

::

  worst slack max 47.19
  tns max 0.00
  Design area 23089 um^2 48% utilization.

Both netlists of the flow (after synthesis, and after stitching at global placement) were proved equivalent to the RTL, with scan held off and both resets held for 8 cycles, and the constraint, macro and supply checks found 0 failures in either mode.

The register load check (scripts/check_layout.py, counting through buffers and inverters) on the placement of d94d694, which has the same cloning, read a worst of 65 loads, on ``u_addr.multi_word_q[7]``, against the limit of 64; every other register of the ring, arbiter and block assembly drives 55 or fewer. Before the cloning (P3) the worst was 1,328 (``u_addr.multi_start_q``), with 181 registers over the limit. The one copy over the limit stands in signoff/pending.
