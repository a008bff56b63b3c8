End-of-life timing
==================

The end-of-life report (``make eol-timing``) times the routed layout in
both modes at the slow and the fast corner, one session each, and reports
the worst paths and each clock's setup and hold WNS and TNS. Recovery and
removal checks count with the clock of their register. The aging is part
of the late cell derate of the modes' constraints: 1.12 holds the 5%
on-chip variation (early cell derate 0.95) plus the 7% of aging. The
script refuses a mode whose late cell derate is below that sum. It exits
with a FAIL line on any negative setup or hold slack, on a driven net
without parasitics (only tie cells may have none), and on any file it
cannot read.

Each corner reads sign-off's extraction of that corner
(``parasitics/slow_1p08V_125C.spef`` or ``parasitics/fast_1p32V_m40C.spef``
under ``SIGNOFF_OUT``) if sign-off wrote it after the layout DEF.
Otherwise it reads the flow's extraction (``6_final.spef``), which is the
same file at both corners. The report names the file that each session
read, and why, in its first lines. In ``make signoff`` the sign-off run
comes before the report, so the report reads sign-off's files.
``make test-layout-reports`` gives the script a core_clk period of 2 ns, a
late cell derate of 1.05, a missing SPEF and a SPEF of one net, and each
of them must end in a FAIL line.

route_05
--------

The figures are those of route_05 (commit 14d7271), read with the
extractions of its sign-off timing run (runs/route_05_via_resistance.rst):

::

   func slow parasitics: .../parasitics/slow_1p08V_125C.spef (sign-off's
     extraction of the slow corner, newer than the layout)
   func fast parasitics: .../parasitics/fast_1p32V_m40C.spef (sign-off's
     extraction of the fast corner, newer than the layout)
   late cell derate 1.120 against 1.120 needed (on-chip variation 0.050,
     aging 0.070)
   drivers without parasitics: 0 with a load, 0 tie cells, 480 left open

The 480 open drivers are outputs without a load, such as unused SRAM
data bits. Slack in ns:

===== ====== ======== ========= ========= ======== ========
mode  corner clock    setup WNS setup TNS hold WNS hold TNS
===== ====== ======== ========= ========= ======== ========
func  slow   core_clk -0.107    -1.065    0.431    0
func  slow   axi_clk  0.107     0         0.548    0
func  fast   core_clk 2.523     0         0.093    0
func  fast   axi_clk  3.716     0         0.184    0
shift slow   core_clk 13.988    0         0.431    0
shift slow   axi_clk  12.049    0         0.548    0
shift fast   core_clk 17.620    0         0.093    0
shift fast   axi_clk  13.001    0         0.184    0
===== ====== ======== ========= ========= ======== ========

The report fails in the functional mode at the slow corner:

::

   FAIL: core_clk: 19 setup violation(s), WNS -0.107 ns, TNS -1.065 ns

The worst path is the read data of message SRAM 1 (``B_DOUT[1]`` to
``read_data_q[1]``). Hold is met everywhere. In the shift mode the worst
setup slack of each clock is on a path from a reset port, which is bound
to 20 ns, and not on the 40 ns shift cycle.

Comparison with sign-off
------------------------

Sign-off reads the same constraints, so its setup check already includes
the aging. On sign-off's extraction the two agree on the worst slack,
the worst path and the count of failing endpoints:

=========================== ========= ================= =================
figure                      sign-off  end-of-life,      end-of-life,
                                      sign-off's files  flow's extraction
=========================== ========= ================= =================
setup WNS, func slow        -0.107    -0.107            -0.097
failing endpoints           19        19                16
setup TNS, func slow        -1.062    -1.065            -0.846
worst hold                  +0.093    +0.093            +0.078
=========================== ========= ================= =================

The flow's extraction reads setup 10 ps better than sign-off and hold at
the fast corner 15 ps worse. It holds 3,200 pF of wire capacitance,
against 3,540 pF in sign-off's slow-corner file and 2,782 pF in its
fast-corner file. The TNS on sign-off's files is 3 ps below sign-off's
own. The two lists of failing endpoints were not compared beyond the
worst path.

Not checked yet
---------------

The report has not run on a layout built in ``build/flow`` with a sign-off
run of the same layout in ``build/signoff``. The route_05 figures came
from ``make eol-timing`` with ``FLOW_OUT`` and ``SIGNOFF_OUT`` pointed at
that layout and its sign-off run. A sign-off SPEF is only judged by its
date and its annotation. A SPEF of another layout with the same nets
would be taken if it was written later. No tie net was left without
parasitics in these files, so the allowance for tie cells has not been
exercised.

route_06
--------

On route_06 (commit 7bebcbe), in the checkout of its whole run, ``make
eol-timing`` ran after the sign-off run and read sign-off's extractions
at both corners (runs/route_06_signoff.rst). Every mode and corner
passed:

============ ====== ========= ========= ========= =========
mode, corner clock  setup WNS setup TNS hold WNS  hold TNS
============ ====== ========= ========= ========= =========
func, slow   core   +0.041    0.000     +0.434    0.000
func, slow   axi    +0.156    0.000     +0.579    0.000
func, fast   core   +2.619    0.000     +0.145    0.000
func, fast   axi    +3.714    0.000     +0.200    0.000
shift, slow  core   +14.202   0.000     +0.434    0.000
shift, slow  axi    +12.230   0.000     +0.579    0.000
shift, fast  core   +17.646   0.000     +0.145    0.000
shift, fast  axi    +13.067   0.000     +0.200    0.000
============ ====== ========= ========= ========= =========

The slow-corner setup slack equals sign-off's (+0.041 ns), because the
constraints carry the aging in the late derate that sign-off reads too.
At the fast corner the report reads 0.010 ns less hold than sign-off
(+0.145 against +0.154 ns). In the make run itself the report came
before the repeated sign-off run and read the flow's extraction; it
passed there as well.

The whole run of c9800a1 (runs/route_06_release.rst) made the same
layout, and its ``make eol-timing`` read that run's sign-off extractions
at both corners, in order this time (sign-off first, then the report).
Every figure of the table above came out the same, and every mode and
corner passed.
