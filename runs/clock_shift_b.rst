Revision B's clock shift
========================

``make clock-report`` reads revision B's SRAM clocks up to 35 ps later than
revision A's (latest SRAM at the slow corner 1.632 ns in A, 1.667 ns in B;
``runs/closure.rst``), while sign-off's frozen check finds the trees' cells,
places and sinks unchanged. This record traces the shift.

Inputs: the routed databases and DEFs of both revisions and their typical
and slow hand-off SPEF, in the working build at the commit that adds this
record; the reports are those of commit c587ca3. The two DEFs have the SHA-256 sums of those of the
release run and of runs a_full5 and b_full3 (``95dad433...`` for A,
``3a936d49...`` for B), so the figures are those of the released layouts.
Both reports ran beside the release run's ``test`` step (one single-core
script of 10 s and two timing sessions of 4 threads, 10 s together).

Clock nets
----------

``make clock-nets-b`` (``eco/clock_nets.py``) compares every clock net
(``clknet_*`` from the tree builder, ``sram_clock_*`` of the SRAM branch)
between the two DEFs, and its capacitance and coupling entries between the
two typical SPEF files::

    clock nets: 2519 in each revision, 0 without wires, 0 not in both SPEF files
    pins changed: 0
    wires changed: 82, 17620.7 um in A, 17733.6 um in B
    capacitance (1 PF): 58.0173 in A, 58.3737 in B; 217 nets changed by over 0.001, 188 of them with unchanged wires

So no clock net gained or lost a pin; the ECO's detailed router rerouted 82
of them (113 um more wire in all), and 188 more changed capacitance by over
1 fF with the same wires. The SRAM branch's largest changes are all on the
west stack's trunk::

    net                                  wires     um A     um B    cap A    cap B   change  cc A  cc B
    sram_clock_west_656_2_output          same    596.1    596.1   0.0839   0.1016  +0.0177   121   213
    sram_clock_west_1134_1_output         same    725.0    725.0   0.1015   0.1128  +0.0113   198   196
    sram_clock_west_656_1_output       changed    717.3    718.9   0.1169   0.1280  +0.0111   221   238
    sram_clock_east_1134_1_output         same    497.9    497.9   0.0588   0.0643  +0.0054    83   100
    sram_clock_west_1134_tap_output       same    396.2    396.2   0.0466   0.0513  +0.0046    50    65
    sram_clock_west_1611_1_output         same    729.7    729.7   0.1009   0.1040  +0.0031   173   210

(``cc`` is the number of coupling entries.) The growth is coupling to
signal wires that the ECO added or rerouted beside the trunk. The neighbour
whose coupling grew most on each::

    sram_clock_west_656_2_output      net67466     0.0000   0.0158 new in B
    sram_clock_west_1134_1_output     net2859      0.0028   0.0166
    sram_clock_west_656_1_output      net2887      0.0000   0.0147
    sram_clock_west_1134_tap_output   net2979      0.0042   0.0128

``net67466`` is new in revision B: it joins the transition repair's
``load_slew68767`` to ``rebuffer5448`` and runs on Metal5 beside the trunk,
with 15.8 fF of coupling to it. ``net2859``, ``net2887`` and ``net2979`` are
revision A's nets, routed again by the ECO along the trunk.

Arrivals along the SRAM branch
------------------------------

``make sram-clock-stages-b`` (``eco/sram_clock_stages.tcl``, one session a
revision at the slow corner with the hand-off SPEF; ``eco/compare_stages.py``
sets them side by side) gives the late arrival at each stage; "stage" is the
change of the stage's own delay (ns)::

    pin                                  A       B  change   stage
    sram_clock_west_656_1/X         0.5870  0.5881 +0.0011 +0.0011
    sram_clock_west_656_2/X         0.8009  0.8140 +0.0131 +0.0120
    sram_clock_west_656_tap/X       0.9600  0.9786 +0.0186 +0.0055
    sram_clock_west_1134_1/X        0.9848  1.0117 +0.0269 +0.0138
    sram_clock_west_1134_tap/X      1.1410  1.1743 +0.0333 +0.0064
    sram_clock_west_1611_1/X        1.1831  1.2164 +0.0333 +0.0064
    sram_clock_west_2088_tap/X      1.4855  1.5208 +0.0353 +0.0002
    ...g_stack[0].g_bank[0]...A_CLK 1.6321  1.6674 +0.0353 -0.0001
    ...g_stack[1].g_bank[0]...A_CLK 1.6017  1.6047 +0.0030 -0.0001
    u_col_unit.g_buffer[0]...A_CLK  1.5820  1.5807 -0.0013 -0.0000

The 35 ps come from the stages that drive the nets above: ``west_656_2``
(12 ps, its net +17.7 fF) and ``west_1134_1`` (14 ps, +11.3 fF), with 6 ps
each at ``west_656_tap``, ``west_1134_tap`` and ``west_1611_1``. The east
stack moves by 3 ps at most, the column buffers' SRAMs by 1 ps.

Cause and effect
----------------

The shift is the ECO's routing, not a change of the trees: revision B's
transition and hold repair added nets and rerouted others beside the west
stack's SRAM trunk, and the extraction counts their coupling into the
trunk's capacitance. The flops' tree nets changed capacitance too (most of
the 188 nets with unchanged wires are theirs), and the clock report's least
and most core clock arrivals at the slow corner are 9 and 14 ps earlier in
B. Sign-off passes
revision B with these arrivals (setup +0.221 ns, hold +0.021 ns, release
run), and the SRAM clock lead stays 1.03 ns against the 0.9 ns bound
(``make clock-report``). The chip sees only the block's ports: the
insertion delays of each revision are in ``doc/integration.rst``.

Not done: the ECO keeps no spacing rule or keep-out along the clock trunks,
so a later metal fix can move these arrivals again; a spacing rule on the
trunk nets before the ECO's routing would bound it. This has not been tried.

Each report fails on input that it cannot read (a DEF cut short ends with
"NETS section has no end"; a table line of other than five fields, or two
tables of different pins, stop the comparison); neither judges.
