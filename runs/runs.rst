Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, in ns, as the flow's own reports give it
(placement parasitics up to the clock tree, extracted wires after routing);
sign-off's figures are in ``runs/signoff.csv`` and the records named here.
Area is cells and SRAMs over the core.

================================  =======  ==============  ======  ======  ======  ========  ===========  ==========================
Run                               Commit   Stage reached   WNS     TNS     Hold    Overflow  Router DRC   Area, utilisation
================================  =======  ==============  ======  ======  ======  ========  ===========  ==========================
trial synthesis, E = 1 to 4       9bc82de  synthesis       est.    --      --      --        --           ``trial_synthesis.rst``
first placement                   3c8db84  placement       +0.207  0       --      est. 0    --           5.14 mm2, 72.0%
clock trees                       6e7136d  clock tree      +0.233  0       +0.050  --        --           --
first route                       2daedad  detailed route  -0.254  -0.563  +0.035  0         0 after ECO  75%
route with ECO                    2daedad  ECO             +0.100  0       +0.070  0         0            75%
port buffers, net names, ECO x2   f91888b  ECO, GDS        +0.072  0       +0.067  0         0            5.34 mm2, 75.6%
ports on their own nets           5aa3928  ECO, GDS        +0.106  0       +0.067  0         0            5.34 mm2, 75.6%
sign-off of 5aa3928 (timing)      5aa3928  sign-off        +0.334  0       +0.088  --        --           ``signoff_first.rst``
whole sign-off of 5aa3928         8b7a0f8  sign-off        +0.334  0       +0.088  --        --           ``signoff_whole.rst``
revision B ECO, five rounds       3623138  ECO, GDS        +0.157  0       +0.051  --        0            ``revision_b.rst``
rtl with [[retimed]] (a_rtl)      787c4ad  sign-off rtl    --      --      --      --        --           ``signoff_whole.rst``
B sign-off b_full1                2aa5a10  sign-off        +0.364  0       +0.072  --        --           ``revision_b.rst``
B ECO, clock cells kept           541437b  ECO, GDS        +0.183  0       +0.051  --        0            ``revision_b.rst``
whole sign-off a_full4, PASS      541437b  sign-off        +0.334  0       +0.088  --        --           ``signoff_whole.rst``
B sign-off b_full2, PASS          b23424d  sign-off        +0.415  0       +0.072  --        --           ``revision_b.rst``
timing of a_full4, kit Liberty    6ad20c9  sign-off STA    +0.120  0       +0.067  --        --           ``timing_correlation.rst``
spare cells, larger fences        1285dc8  ECO, GDS        +0.165  0       +0.030  0         0            5.34 mm2, 74.8%
B ECO on that layout              1285dc8  ECO, GDS        +0.192  0       +0.023  --        0            ``closure.rst``
whole sign-off a_full5, rtl open  1285dc8  sign-off        +0.194  0       +0.029  --        --           ``closure.rst``
B sign-off b_full3, rtl open      88b1139  sign-off        +0.221  0       +0.021  --        --           ``closure.rst``
rtl alone, four variants          113502b  sign-off rtl    --      --      --      --        --           ``closure.rst``
rtl without [[retimed]], A and B  bf9ae16  sign-off rtl    --      --      --      --        --           ``closure.rst``
release attempt, A: PASS          d3ac5c7  sign-off        +0.194  0       +0.029  --        --           ``release.rst``
release attempt, B: PASS          d3ac5c7  sign-off        +0.221  0       +0.021  --        --           ``release.rst``
B's clock shift traced            c587ca3  reports         --      --      --      --        --           ``clock_shift_b.rst``
release run 1.0, A: PASS          2c15f9c  sign-off        +0.194  0       +0.029  --        --           ``release.rst``
release run 1.0, B: PASS          2c15f9c  sign-off        +0.221  0       +0.021  --        --           ``release.rst``
metal fix 1.1, a1 (flow)          2ba4d14  metal fix       +0.116  0       +0.030  --        0            ``metal_fix.rst``
metal fix 1.1, b1 (flow)          2ba4d14  metal fix       -0.536  -1.167  +0.023  --        0            ``metal_fix.rst``
whole sign-off a1: PASS           72eb72a  sign-off        +0.194  0       +0.029  --        --           ``metal_fix.rst``
metal fix 1.1, a1 (flow)          95e58b1  metal fix       +0.165  0       +0.029  --        0            ``metal_fix.rst``
metal fix 1.1, b1 (flow)          95e58b1  metal fix       +0.192  0       +0.023  --        0            ``metal_fix.rst``
b1 slack, electrical, frozen      95e58b1  sign-off        +0.221  0       +0.021  --        --           ``metal_fix.rst``
whole sign-off b1: rtl open       8c5168e  sign-off        +0.221  0       +0.021  --        --           ``metal_fix.rst``
release run 1.1, a1: rtl fails    c39b05e  sign-off        +0.194  0       +0.028  --        --           ``release_1_1.rst``
release run 1.1, b1: rtl open     c39b05e  sign-off        +0.221  0       +0.021  --        --           ``release_1_1.rst``
rtl a1, b1 with [[retimed]]: err  e3137bd  sign-off rtl    --      --      --      --        --           ``metal_fix.rst``
rtl a1 with patience = 4: fails   1eaf08d  sign-off rtl    --      --      --      --        --           ``metal_fix.rst``
release run 1.1 (2nd), a1: open   d820d46  sign-off        +0.194  0       +0.028  --        --           ``release_1_1.rst``
release run 1.1 (2nd), b1: open   d820d46  sign-off        +0.221  0       +0.021  --        --           ``release_1_1.rst``
layout judgement, A, B, a1, b1    921b764  judgement       +0.165  0       +0.023  --        0            ``layout_judgement.rst``
ir alone at 0.5%, four levels     95111ed  sign-off ir     --      --      --      --        --           ``layout_judgement.rst``
================================  =======  ==============  ======  ======  ======  ========  ===========  ==========================

Records: ``trial_synthesis.rst``, ``placement_first.rst``, ``layout_checks.rst``, ``route_first.rst``,
``signoff_first.rst``, ``signoff_whole.rst``, ``revision_b.rst``, ``timing_correlation.rst``,
``mutant_proofs.rst``, ``closure.rst``, ``release.rst``, ``clock_shift_b.rst``,
``metal_fix.rst``, ``release_1_1.rst``, ``layout_judgement.rst``.
