Gate simulation 01
==================

Gate simulation runs every bench run on the synthesized and the routed
netlist, from three random start states and from all ones. At the partition
the rest of the design stays RTL, and at the top the partitions do, so the
design's own assertions take part.

Every run failed from every start before the first reset had acted::

  fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
  res_capture.sv:53: Assertion failed in potoo_tb.dut.u_res_capture.a_lockstep
  BENCH FAIL: potoo_tb.dut.u_corr0.u_u_seg.u_macro both ports on word 511 with a write at 4000

The synchronized core reset itself starts at a random value, so neither the
assertions nor the SRAM models' two-port check can tell a state before the
reset from one after it. The bench now holds the assertions off
(``$assertoff``) until the core reset has reached every wrapper, and turns
them on then; the models' two-port check waits for the same point. A probe
assertion that always fails was seen to fire after that point. A second run
showed the bench's own copy of the reset synchronizer starting at a random
value and judging the outputs one edge into the reset, and the fault runs
naming their macro by a hierarchical path that the flattened netlist spells
differently. The copy now starts released, and the fault runs name the macro
by a pattern (``u_corr2*u_bank1``).

=========================  =================  =================
Figure                     Before             After
=========================  =================  =================
Partition gatesim items    0 of 24            24 of 24
Top gatesim items          0 of 24            24 of 24
Top mutants                27 of 30, 18/20    27 of 30, 18/20
Partition mutants          27 of 30, 19/20    27 of 30, 19/20
=========================  =================  =================

The runs were ``signoff run ... --only gatesim`` on the layouts of partition
route 01 and top route 04. The whole sign-off of either level was not
repeated.
