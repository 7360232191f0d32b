.. ===========================================================================
.. reset_arcs.rst   Reset arcs of the views, top-9, top-10 and flat-9
.. ===========================================================================

================================
Reset arcs of the block's views
================================

Flat timing of both levels (``make flat-timing``) had failed its four
reset comparisons in every run from flat-1 to flat-8: the top's sign-off
read 1.157 / 1.064 ns of slack on ``rst_n`` at SS / FF, and the flat
netlist 0.854 / 0.869 ns. This record finds the cause in the views and
records the views written without it (views of the present commit, from
full-10's final database), the top's sign-off on them (top-10) and flat
timing (flat-9). It also records top-9, the ``--record`` run of the
integration level whose figures are in runs/signoff.csv. The excerpts
named below are in runs/reset_arcs/.

1. Cause
========

func.sdc and the top's SDC bound each reset from its port to its
synchronizer with ``set_max_delay -ignore_clock_latency``: ``rst_n``
within 889 ps, ``apb_rst_n`` within 5 ns. The block's own timing of
``rst_n`` at SS in full-10, read again on its final database, gives 28.5 ps
from the port to ``u_rst_sync.u_reset_sync_s2/SETN`` (3.9 ps of it the
SDC's driving cell) and a recovery credit of 14.0 ps, so 874.5 ps of
slack. write_timing_model wrote the arc as -291.9 ps: the same 14.5 ps
less the synchronizer's clock latency, as for a synchronous input. The
top's bound ignores the latency on its side only, so the top gained that
latency as slack. The flat netlist, which times the synchronizer's pin,
is right.

2. Fix
======

flow/ouzel_stch/views.tcl writes the model as before and then writes the
setup arc of each port that func.sdc bounds with
``-ignore_clock_latency`` again, as the bound less the block's own slack
on the port's worst rising path, that is the delay to the synchronizer
less its recovery credit, with the port driven as the SDC drives it. The
table below gives the arcs of full-10's final database.

==========  ======  ==============  ==============
Port        Corner  Written before  Written now
==========  ======  ==============  ==============
rst_n       SS      -291.94 ps      14.53 ps
rst_n       TT      -225.92 ps      10.03 ps
rst_n       FF      -187.85 ps      8.55 ps
apb_rst_n   SS      -83.05 ps       13.16 ps
apb_rst_n   TT      -66.73 ps       9.20 ps
apb_rst_n   FF      -55.57 ps       8.94 ps
==========  ======  ==============  ==============

Every other line of the three models is as before, and ``make views``
passed its check. A top that times these two pins against the clock with
its latency reads them pessimistic by the synchronizer's latency, which
the integration notes say (section 1.1).

3. top-10 and flat-9
====================

top-10 is ``make top-signoff`` and flat-9 ``make flat-timing`` on a copy
of head-1's build (full-10's layout and the block's sign-off report of
head-1), with the committed views replaced by the ones above, at 3
threads. The top's flow ran again from its synthesis, since its inputs
include the views.

==============================  ==================  ==================
Figure                          top-8, flat-8       top-10, flat-9
==============================  ==================  ==================
top, shift setup at SS          1.157 ns (rst_n)    0.850 ns (rst_n)
top, shift setup at FF          1.064 ns (rst_n)    0.867 ns (rst_n)
top, func setup / hold          +34.9 / +30.2 ps    +34.9 / +30.2 ps
top, verdict                    OPEN (ir)           OPEN (ir)
top, ir VDD / VSS               4.33 / 5.55 %       4.33 / 5.55 %
flat, reset at SS / FF          0.854 / 0.869 ns    0.854 / 0.869 ns
flat, comparisons in bound      24 of 28            28 of 28
==============================  ==================  ==================

The top's reset figure now lies 4.0 ps (SS) and 1.8 ps (FF) below the
flat one, the SDC's driving cell that the arc keeps beside the ring's own
buffer, against the ring's delay as the bound (flat_timing_flat9.txt).
Every other figure of top-10 equals top-8's, 27 checks passed and ir is
open on its listed tool limit (signoff_top10.txt). The flat_timing row
leaves signoff/pending.

4. top-9
========

top-9 is ``signoff run signoff/ouzel_top.toml --record`` on head-1's
build, with the views of release 1.1. It gave SIGNOFF OPEN on ir alone,
as top-8, and wrote the integration level's rows of runs/signoff.csv
(setup +34.9 ps, hold +30.2 ps, 97.6 mW; signoff_top9_record.txt in
runs/clock_depth/).
