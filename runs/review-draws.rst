Further draws of the sampled checks
===================================

Sign-off samples two of its checks. The DRC deck runs on 69 of the die's 345
windows of 10 um, and the mutation check draws 30 mutants over all modules
and 20 in control logic. ``--seed`` draws others. This record covers further
draws of both on the final layout and RTL of the closure sign-off (commit
2bdc276, GDS ``52c497b0...``, the same in every draw below).

DRC windows
-----------

A draw picks its windows when it starts, cutting one GDS file for each, and
the picks depend on the seed, not on the layout: the draws below picked the
same windows on the layout before the hold and clock changes. To choose the
draws worth running in full, 40 seeds were started on that earlier layout
and stopped once their windows were cut, and ``scripts/drc_windows.py`` placed
each window on the die's grid by the centre of its shapes. Together with the
default draw, the 41 draws reach 191 windows, all inside the L. The 77
windows of the notch hold nothing and are never drawn. Another 77 windows of
the L were drawn by none of the 41 seeds, and 66 of them lie more than half
over a memory, which the deck sees as a black box with only its pins.
The coverage grew by one window a seed over the last twenty seeds.

The seeds that add the most windows were then run in full on the final
layout, each with its own ``--out``, two cores each, up to four at a time.

==========  ========  =================  ================  ===========
seed        windows   new windows        markers judged    run time
==========  ========  =================  ================  ===========
(default)   69        68                 0                 whole run
4           69        32                 0                 2,132 s
15          69        24                 0                 2,089 s
24          69        13                 0                 2,071 s
28          69        12                 0                 2,083 s
2           69        7                  0                 2,017 s
5           69        5                  0                 1,990 s
33          69        4                  0                 1,642 s
14          69        5                  0                 1,497 s
==========  ========  =================  ================  ===========

With the default draw of the whole sign-off, the nine draws cover 170
windows of the 268 in the L (63%), and no draw found a marker that sign-off
judges. Each draw also counts 76,000 to 88,000
markers in the 10 to 13 rules that stock blocks break too, which sign-off
does not judge. The windows never drawn, over the table banks and the heap's
memories, carry the M5 to M7 straps and the signals routed over the macros;
the router's own check passed there with no violation. Of the probed seeds,
those left would add three windows or fewer each, and were not run.

Mutants
-------

==========  =============  =================  ==============================
seed        all modules    control logic      survivors
==========  =============  =================  ==============================
1           29 of 30       20 of 20           3
2           27 of 30       19 of 20           4, 13, 30 and 107
==========  =============  =================  ==============================

Survivor 3 of seed 1 clears ``s_axi_bvalid`` on the early configuration
reset only, not on the logic reset that trails it by two ``cfg_clk`` cycles.
The two differ in one cycle, and only after a configuration reset of the
minimum width, with an AXI write still waiting and a core reset arriving
five or six ``clk`` cycles after it, so that the stranded write is answered
in that cycle. No run reached it. The resets run now has that case, swept
over eight offsets of the core reset. It fails on the mutant at cycle 53,954
("write response after a short configuration reset") and passes on the RTL.

The four survivors of seed 2 cannot be told apart from the RTL by any input:

* 4 raises the threshold of the due test's wrap compare from 2^21 to
  3 x 2^20. The two differ only for a head key that lags ``now`` by more than
  2^20 ticks, and ``now`` holds once the head lags by 2^19.
* 13 writes heap memory 10a on the falling edge, half a cycle early. That
  matters only for a read of the same word at the same edge, and a read of
  the word last written always takes the level's write record (the bypass)
  in place of the memory's data.
* 30 drops bit 19 from the equality half of the scrubber's BE VT test. It
  then differs only where the VT equals the floor, where the scrubber writes
  the value that is already there, or lies 2^19 ahead of it, where the
  difference half of the test already reads not behind.
* 107 makes level 8 write its memory in every cycle without a new record.
  Each such write repeats the last record, and a new record is written one
  cycle late, which no read sees because the bypass serves the last record
  and two records of one level are at least four cycles apart.

These join the survivor of the default draw, the level-10 write with
``clear`` stuck at 0 (number 107 in the closure sign-off, 106 in earlier
ones), which differs only when the tree is cleared with an operation in
flight; no input reaches that either.
