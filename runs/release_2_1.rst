Release 2.1: power and area recovery of the grade
=================================================

Release 2.1 is the 1.60 GHz grade with register clock gating
(``doc/plan.rst``, Power and area recovery). Figures below come from the
flow's own reports, from ``make measure`` and ``make load-rates``, and from
sign-off runs, each named with its commit.

Rebuild of release 2.0
----------------------

``make release-2.0`` at 41ac398 extracted the release commit f14bbb7 into
``build/releases/2.0`` and ran its ``make final`` (synthesis through fill and
GDS, 6.4 minutes)::

    release 2.0: final DEF md5 f0dd9097cf2c, sign-off record f0dd9097cf2c

Measurements on release 2.0
---------------------------

``make measure`` at 579af06 read release 2.0's record sign-off run (e793255)
and its final database. Sign-off's groups::

    clock_power_mw             16.614
    sequential_power_mw        48.820
    combinational_power_mw     21.628
    macro_power_mw             97.399
    leakage_power_mw            1.442
    power_mw                  184.462
    power_mw - macro_power_mw  87.062

The instance table sums to 131.842 mW; the 52.620 mW between it and
``power_mw`` are the limits' memory supply figures (8 x 5.72 + 2 x 3.43 mW),
which sign-off adds to the macro group alone. 101,119 flat cells took their
unit from connectivity and 58 cells without power stayed unattributed.

Registers by how they hold in the synthesized netlist, and the start::

    core 461.538 x 101.520 um = 46855.34 um2
    cells 17697.73 um2 + macros 12640.32 um2 = 30338.05 um2, 64.75%
    at 62.0% the cells may take 16409.99 um2: 1287.74 um2 (7.28% of the cell area) must go
    all, upper bound    768 gates  201.55 um2, removed  1713.41 um2:  61.52% at the start
    plain enable only   641 gates  168.22 um2, removed  1281.64 um2:  62.37% at the start

``make load-rates`` at 1ace6f1 (workload, seed 1, 625 ps, 5,189 cycles after
the reset)::

    group  gates  flops/gate  flops  mean load  highest gate   highest load    saved
    Q1       128          21   2688      0.05%  entry[0]              0.06%   99.95%
    Q2       128           7    896      0.04%  entry_follower[0]     0.06%   99.96%
    Q3        64           7    448      0.10%  last_index[0]         0.10%   99.90%
    Q4        64           7    448      0.07%  waiting_index[0]      0.08%   99.93%
    Q5         1         292    292     55.44%  head                 55.44%   44.56%
    Q6         1         280    280     55.73%  skid                 55.73%   44.27%
    Q7         1          30     30      6.09%  chain                 6.09%   93.91%
    L1        48          45   2160      0.00%  lane[0].queue[0]      0.00%  100.00%
    L2         8         116    928      2.44%  lane[0].held[0]       2.45%   97.56%
    L3         4         197    788     78.01%  lane[0].operand      78.32%   21.99%
    L4         4          22     88     99.82%  lane[2].request      99.88%    0.18%
    L5         4          44    176     78.01%  lane[0].result_data  78.32%   21.99%
    S1        64          35   2240      0.12%  slot[0]               0.89%   99.88%
    P1         1         152    152      6.94%  request               6.94%   93.06%
    P2         2         110    220     99.79%  head                 99.79%    0.21%
    P3         2         128    256      8.40%  half_data[1]          8.50%   91.60%
    I1         1         118    118     19.50%  fragment             19.50%   80.50%

The load script was seen to fail on a count cut short, a malformed line and a
doctored change outside its enable (entry 7); the probe stops a run whose group
width differs from the RTL's. The same workload gives the same file on a
second run, and the testbench's output is the same with the probe in as
without it.
