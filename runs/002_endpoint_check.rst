..  ==========================================================================
..  002_endpoint_check.rst
..  Unconstrained endpoint check and open scan inputs
..  ==========================================================================

=====================================
Run 002: unconstrained endpoint check
=====================================

1. Failure
==========

In run 001 the flow's endpoint check read only the summary line of the
timer's report, which gives a count and no names, so it could not fail. A
copy of the constraints without the egress output delays passed it. With
the names listed (``check_setup -verbose``), the check failed on the real
design at global placement::

    Error: place.tcl, 8 func_a has 8680 unconstrained endpoints, first
    {u_control.gen_decoder[0].u_decoder.ack_pointer[0]$_SDFFE_PP0P_/SI} ...

It also listed three synchronizer inputs in the clock mux, such as
``u_clock_mux.u_branch_a_sync.stage[0]/D``, which take ``mux_rst_n`` and
``rate_sel`` and are bounded only by their ``set_max_delay`` (slack
+918.9 ps).

2. Cause and fix
================

The scan flops keep their SI pins open from the swap after the floorplan
until the chains are stitched after global placement. The timer counts an
open input as an unconstrained endpoint, and also counts an endpoint that
only a delay bound from an unclocked port reaches.

The check now skips pins that have no net, and counts an endpoint as open
only while its slack is infinite. Every SI pin is wired by the time the
check runs again at detailed placement, where the stitched design is held
to it in full. The copy without the egress output delays now fails with
597 open endpoints.

3. Figures
==========

The figures of the run before and after the fix are given below.

==================  ============================  ==========================
Figure              Before (run 002)              After (run 003)
==================  ============================  ==========================
Stage reached       global placement (failed)     detailed placement
func_a WNS          not timed                     +30.2 ps
Open endpoints      8,680 SI pins, 3 sync inputs  0
==================  ============================  ==========================
