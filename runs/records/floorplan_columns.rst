Bank columns and the partition outline
======================================

The floorplan check found two misses on the placed design of run T5: the
partition at 59.7% utilization against 61 to 71%, and 10 of the 16 register
files at the top with their bank logic on the far side from their pins (bank 0
logic at a mean x of 117.5 um, its pins at 72.1 um).

Bank columns (F2, F3)
---------------------

Each arbiter reads the head of all eight ingress buffers, so the placer puts
the eight arbiters near the middle of the spine (x of 228 to 241 um) and pulls
every bank's logic towards them. In T5 the four register files of a column sat
back to back in its middle with bank 2c facing west and bank 2c+1 facing east,
so about half the banks had their logic behind their macros.

F2 put bank 2c's stack at the column's west side facing east and bank 2c+1's at
the east side facing west. Timing held (+14.3 ps) but two banks still failed,
because the arbiters pulled bank 6's logic west of its east-facing stack.

F3 turns every stack towards the middle of the spine: columns 0 and 1 are
mirrored and face east, columns 2 and 3 face west. In each column the bank
further from the middle has its stack at the column's outer edge and the other
at the column's centre, so each bank's logic lies between its own pins and the
arbiters. Every register file now faces its logic (the nearest bank logic
centre is 19.4 um from its macro) and the top places at +37.9 ps.

Partition outline (P3)
----------------------

The outline was sized from the cell area after scan times an expected growth of
1.24. The measured growth on the routed partition of P2 was 1.089 at placement,
1.109 after the clock tree and 1.112 after routing, so the settings now use
1.11 and size the rows, not the die: 4,835.6 um2 x 1.11 / 0.66 = 8,133 um2 of
rows, rounded up to 90.72 um square inside a 92.88 um outline. The partition
then placed at 64.1% and routed at 65.2% with no DRC.

===== ====== ============================ ========= ========== ======= ======
run   level  floorplan                    func WNS  shift WNS  cells   util
===== ====== ============================ ========= ========== ======= ======
T5    top    stacks back to back          +24.4 ps  +1617.4 ps 97,585  27.2%
F2    top    outer edges, facing in       +14.3 ps  +1555.6 ps 98,098  28.2%
F3    top    every stack faces the middle +37.9 ps  +1567.8 ps 99,007  28.4%
P2    part   96.12 um outline             +1.0 ps   +1267.2 ps 36,744  59.7%
P3    part   92.88 um outline             +4.3 ps   +1281.4 ps 36,923  64.1%
===== ====== ============================ ========= ========== ======= ======

The die shrank from 450.36 x 294.84 um to 437.40 x 288.36 um, with 10.80 um
channels and edge strips, an 81.00 um spine and a 32.40 um west region.

Not checked: the routed top on the F3 floorplan, at the time of these runs.
