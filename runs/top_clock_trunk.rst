.. ============================================================================
.. top_clock_trunk.rst  Designed clock distribution of the top
.. ============================================================================

==================================================
Run Record: Clock Trunk and Lane Trees of the Top
==================================================

Question
========

The top of release 1.1 carried 10,945 hold repair cells and 2,048 HB4xp67
port cells on the fabric data inputs, 12,993 delay cells in all. Its clock
tree was the tree builder's result on all 8,453 sinks of core_clk at once,
with the module pins balanced by the latest register of the module's view.
These runs replaced it by the distribution of the specification, section
7.1, and judged each idea at the clock tree and at global route, by the
delay cells that repair then added, before any was routed. All runs start
from the placed top of release 1.1 (the RTL, the module and the placement
are unchanged) and run at the flow's pinned thread counts.

The cells were counted by ``scripts/hold_census.py``, which follows each
delay cell to the first register, port or module pin on its path::

    python3 scripts/hold_census.py LAYOUT.def \
        --lef build/platform/asap7/lef --lef build/flow/d2d_module/pnr/views/d2d_module.lef

On the release 1.1 build it gave these lines for the final layout::

    endpoint class   hold cells port cells
    ingress                4449       2046
    egress                 4354          0
    port buffer             740          0
    output port             654          0
    lane                    644          1
    centre                  103          1
    FIGURE hold_delay_cells 12993

Most of them came at global route (6,393 from one hold repair there, 1,066
more in the ECO). The fabric input paths of the release build showed why.
An input is timed from the register nearest the mean arrival, and no common
path is credited between that reference and the capturing register, so at
FF the reference stood at 236.6 ps early and the capturing register at
271.7 ps late, and the HB4xp67 (39.5 ps) left the path 3.6 ps short before
repair. The module to egress paths at global route read the module pin at
164.6 ps and the egress register at 351.4 ps at FF, -18.5 ps of slack, with
16.8 ps of common path credit, because the module pins and the lanes parted
near the root. The top's registers stood 205 ps after the module pins at
SS, the module view's latest register, where the module's boundary
registers allow less.

Trials
======

Table 1 gives the trials in order.

.. list-table:: Table 1. Trials
   :header-rows: 1

   * - Trial
     - Stage reached
     - Outcome
   * - 1. Trunk to one tap per module; each tap drives its module pin and a
       lane root; the tree builder given the lane roots and every gated net
       (-clk_nets)
     - clock tree
     - Gated nets got trees of their own, 16 to 100 ps deep and not
       balanced against each other; behind an ICGx1 the builder put three
       levels. Registers at 354 to 680 ps at SS. Dropped.
   * - 2. Same trunk, tree builder run from the clock's source
     - clock tree
     - The builder rebuilt below the trunk as one tree: 785 buffers, 319 to
       532 ps, 213 ps of skew. Dropped.
   * - 3. Tree builder given the lane roots alone
     - clock tree
     - Gates were counted as sinks but got no tree behind them: 34 to 74 ps
       of skew per lane and up to 270 ps of slew at a register. Dropped.
   * - 4. Each lane root the source of a clock of its own for the tree
       step, the SDC's clocks taken off for it; gates ICGx5; lane roots fed
       from the pair nodes; lanes balanced and module pins set 150 ps
       ahead of their lane
     - global route
     - Lane trees balanced within 7 to 13 ps. 9,624 delay cells at global
       route (egress 2,004, fabric inputs 4,528 and 2,045 port cells), and
       -10.0 ps of setup at SS there.
   * - 5. As 4, with the fabric input registers on roots of their own, 30 ps
       ahead of their lane
     - final route
     - 5,895 delay cells at global route and 6,584 after the ECO, over the
       target of 6,500.
   * - 6. As 5, 40 ps ahead (chosen)
     - sign-off of slack, clocks and electrical
     - 4,587 delay cells at global route and 4,781 after the ECO. Sign-off
       (``--only slack,clocks,electrical``) passed: setup +35.2 ps at SS,
       hold +34.5 ps SS and +8.2 ps FF, port registers at most 40.8 ps from
       the mean at SS (limit 50).

The lanes' own trees come out 147 to 202 ps deep below their roots, so the
lanes are brought to the latest of them, and with the trunk's 200 ps to the
pair nodes the top's registers stay at about 430 ps at SS, 20 ps earlier
than in release 1.1. The saving therefore comes from where the registers
stand against the module pins and the mean, and from the longer common
path, rather than from a shorter tree.

Result
======

Table 2 compares the trial 6 layout with the release 1.1 build at the two
stages that judged it. Cells are those of the census above.

.. list-table:: Table 2. Release 1.1 and trial 6
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial 6
   * - Delay cells at global route / final
     - 11,927 / 12,993
     - 4,587 / 4,781
   * - Final delay cells: fabric inputs (hold and port), egress, module
       pins, outputs, lane and centre
     - 6,495, 4,354, 0, 1,394, 749
     - 2,650, 1,240, 321, 8, 562
   * - Global route: usage, overflow H / V / total (first pass)
     - 13.10%, 3 / 0 / 22
     - 13.12%, 3 / 0 / 21
   * - Setup SS, hold SS / FF at global route after repair
     - +14.6, +30.1 / +8.7 ps
     - -10.7, +36.3 / +1.9 ps
   * - Setup SS, hold SS / FF after the ECO (flow)
     - +22.5, +30.5 / +9.8 ps
     - +30.1, +37.9 / +9.0 ps
   * - Mean clock arrival SS / TT / FF (sign-off)
     - 449 / 335 / 268 ps
     - 431 / 318 / 252 ps
   * - Module pins at SS (mean of early and late)
     - 237 to 251 ps
     - 269 to 312 ps
   * - Common path credit, module to egress, FF / SS
     - 7.3 ps at SS
     - 17.4 / 29.1 ps
   * - Port registers from the mean, SS / FF (sign-off)
     - 16.8 / 22.9 ps
     - 40.8 / 25.5 ps

Open
====

The port register spread at SS, 40.8 ps of the clocks check's 50, is the
cost of the fabric input advance, and leaves 9 ps. The lanes are balanced
at SS alone. At FF the advance of the fabric input registers shrinks from
40 to about 25 ps against the mean, so the worst FF hold of the top is now a
fabric input with its port cell alone, +8.2 ps in sign-off against +9.0 ps
in release 1.1. The module to egress and fabric input paths were read in a
timing session on the routed layout with sign-off's extraction; the whole
sign-off run of the chosen layout is record release_v1_2.
