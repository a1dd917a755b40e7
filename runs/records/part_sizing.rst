Partition sizing: CC_ENTRIES
============================

The combining cache sets the partition's size, so we counted cells at the
first synthesis and placement and set ``CC_ENTRIES`` to come nearest 35,000
placed cells. Every run below is the partition RTL of commit d2b0a68 with only
the parameter's default changed, synthesized and placed by ``make place-part``
at 833 ps (SS, scan flops, 5% OCV, 25 ps setup uncertainty).

=========== ================= ============ ============= ============ ===========
CC_ENTRIES  synthesized cells registers    placed cells  func WNS     constraints
=========== ================= ============ ============= ============ ===========
48          42,915            6,802        50,417        -45.5 ps     first draft
30          29,776            5,308        33,587        +18.8 ps     first draft
32          31,170            5,474        35,455        +13.9 ps     first draft
32          31,170            5,474        35,568        +8.3 ps      committed
=========== ================= ============ ============= ============ ===========

The first-draft constraints differ from the committed ones only in how the
derates were written. About 740 cells go with each entry, and layout adds 8 to
17% to the synthesized count. At 48 entries the partition is 44% over the
estimate and misses the clock on the one-cycle cache update (``victim`` to
``victim`` and lane key to entry start address, about 24 stages). At 32 it
lands 455 cells above 35,000, the nearest of the three, and meets timing at
placement, so ``CC_ENTRIES`` is 32.

Not checked here: routing, the clock tree and hold. The scratch counts of the
RTL's own synthesis with Yosys (45,168 cells at 48 entries, 21,347 at 16) agree
with a cost of about 750 cells an entry.
