============
Port budgets
============

Every signal port of Quiraing-HPP is registered at the boundary, at the top
and at the partition alike. A path through a port therefore runs from a flop
on one side to a flop on the other, and its clock period is shared between
the two sides. The budget of a port is the external delay that the
constraints give it, that is the time the outside may use after its clock
edge. It counts from the mean clock arrival at the level's port registers
(``at_mean_arrival`` in the sign-off command's SDC procedures), and the
inside keeps the rest of the period less setup and uncertainty. Every
minimum delay is 0.

The top's budgets are those of *Quiraing-HPP specification*, section Timing
budgets, for the retire ports, AXI4-Lite and the export link. ``cfg_phase``
leaves the same west edge on the same clock as the export link and its
neighbour captures it as it captures ``exp_valid``, so it takes the export
link's 375 ps. The partition's budgets are our own, and are derived below.
The constraints that carry both sets are described in *Timing constraints*,
and sign-off checks them against the budgets in its configuration of each
level.


The partition's split
=====================

Both ends of a partition port are registers, one in the partition and one in
the top, so we split the 833 ps period between the two levels. The partition
takes 30% and the top the rest:

.. math::

   t_\mathrm{inside} = 0.30 \times 833 = 250\ \mathrm{ps}, \qquad
   t_\mathrm{outside} = 833 - 250 = 583\ \mathrm{ps}

Inside, 250 ps less 25 ps of setup and 25 ps of uncertainty leaves about
200 ps for the input buffer and the wire to the first flop, which we
estimate is enough for a port flop within about 30 um of its pin. The top's
583 ps covers a clock-to-output of about 50 ps (an estimate), a route along the spine to the ingress buffer
or the activity logic, and the far flop's setup.

The retire ports are the exception. The top registers ``rtK_*`` in its
10.80 um strip along the die edge, right outside the partition's retire edge,
and the partition's own port register (``part_retire_in``) sits at that same
edge. The top's side of the path is then a clock-to-output, at most 12 um of
wire and a buffer, about 100 ps by estimate, and 30% would leave the partition short. The
partition's ``rt_*`` ports therefore take the top's 542 ps, and the partition
keeps 291 ps, like the top's own retire registers.

A port that crosses between clocks has no budget against a clock. It is
bounded by a maximum delay from the launching register to the first
synchronizer flop, with the clock latency ignored and the hold check
removed. The bound is one period of the faster clock, 250 ps of it inside the
partition and 583 ps in the top. In scan shift the same shares apply to the
5000 ps period, which gives 3500 ps outside the partition, 3250 ps for the
retire ports and 1500 ps inside for a crossing.

The split adds up to one period only when the port registers of the two
levels see the same mean clock arrival. The top's tree was balanced against
the latency in the partition's view to that end, and any difference that
remains moves time from one side to the other, which only flat timing across
both levels shows. In run T27 flat timing shows +11.8 ps of setup slack at SS
and +4.8 ps of hold slack at FF (``make flat-timing``).


Budgets and measured slack
==========================

Budgets are in ps for the functional mode, with the shift budget as a share
of the 5000 ps shift period. Slack is the least over the group's pins in the
functional mode, in ps. For an output it is the slack at the pin, and for an
input that of the endpoints whose worst path starts at the pin. The
partition's figures come from its release run at 9b46185 on run P7, and the
top's from its release run at 9b46185 on run T27, both read from the runs'
endpoint tables by ``make port-slack``.

.. list-table::
   :header-rows: 1
   :widths: 6 22 9 9 16 8 7 7 7 7

   * - Level
     - Ports
     - Clock
     - In, out
     - Rest of the period
     - Shift
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - top
     - ``rtK_valid``, ``rtK_pc``, ``rtK_taken``, ``rtK_backward`` in,
       ``rtK_drop`` out
     - ``clk_trcK``
     - 542, 542
     - 291, about 240 from pin to register, so the retire registers sit in
       the edge strip next to partition K
     - 65%
     - +62.1
     - +32.1
     - +165.5
     - +7.3
   * - top
     - ``axil_*`` in and out
     - ``clk_cfg``
     - 700, 700
     - 966 of the 1666 ps period, registers in the west region
     - 42%
     - +498.4
     - +93.0
     - +733.7
     - +43.8
   * - top
     - ``exp_ready`` in, ``exp_valid``, ``exp_data``, ``exp_last`` out
     - ``clk_prof``
     - 375, 375
     - 458, registers at the west edge
     - 45%
     - +29.1
     - +62.9
     - +203.8
     - +27.9
   * - top
     - ``cfg_phase`` out
     - ``clk_prof``
     - none, 375
     - 458, a leaf flop at the west edge
     - 45%
     - +110.4
     - +261.3
     - +284.2
     - +121.8
   * - top
     - ``scan_in``, ``scan_out``
     - clock of the chain
     - 333, 333
     - 500, setup not timed in func
     - 40%
     - not timed
     - +50.3
     - not timed
     - +14.5
   * - top
     - ``rst_prof_n``, ``rst_cfg_n``, ``rst_trcK_n`` in
     - none
     - none
     - 833 from the pin to the synchronizer, 583 from ``rst_trcK_n`` to
       partition K
     - 5000, 3500
     - +531.2
     - removed
     - +571.2
     - removed
   * - top
     - ``scan_en``, ``test_mode`` in
     - constant
     - none
     - not timed
     - none
     - not timed
     - not timed
     - not timed
     - not timed
   * - partition
     - ``rt_valid``, ``rt_pc``, ``rt_taken``, ``rt_backward`` in,
       ``rt_drop`` out
     - ``clk_trc``
     - 542, 542
     - 291, T0 registers at the retire edge
     - 65%
     - +69.5
     - +44.7
     - +166.6
     - +11.6
   * - partition
     - ``ev_credit``, ``rst_prof_n`` in
     - ``clk_prof``
     - 583, none
     - 250
     - 70%
     - +23.3
     - +28.5
     - +112.9
     - +12.7
   * - partition
     - ``ev_valid``, ``ev_record``, ``ev_rptr_gray`` out
     - ``clk_prof``
     - none, 583
     - 250
     - 70%
     - +51.1
     - +87.1
     - +144.5
     - +38.8
   * - partition
     - ``ev_wptr_gray``, ``ev_flush``, ``st_drained``, ``st_drops``,
       ``st_drops_req`` out
     - ``clk_trc``
     - none, 583
     - 250, held against the launching clock so that the bits of a Gray
       pointer or of the held drop count stay close together
     - 70%
     - +100.2
     - +75.7
     - +161.4
     - +35.5
   * - partition
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_trc``
     - 583, 583
     - 250
     - 70%
     - +41.7
     - +65.3
     - +131.5
     - +20.6
   * - partition
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_prof``
     - 583, 583
     - 250
     - 70%
     - +79.4
     - +38.3
     - +155.5
     - +10.4
   * - partition
     - ``cfg_enable``, ``st_drops_ack``, ``cfg_hash_seed``, ``rst_trc_n`` in
     - none
     - none
     - 250 from the pin to the ``clk_trc`` synchronizer, 583 in the top
     - 1500
     - +113.1
     - removed
     - +175.9
     - removed
   * - partition
     - ``scan_en``, ``test_mode`` in
     - constant
     - none
     - not timed
     - none
     - not timed
     - not timed
     - not timed
     - not timed

K runs from 0 to 7, so each top row with K stands for eight groups. For the
asynchronous rows the shift column gives the bound in ps, and their slack is
against the bound. At the partition the worst setup slack of all, +23.3 ps,
is the synchronous ``rst_prof_n`` into the credit counter, and the worst hold
slack at a port, +10.4 ps at FF, is a scan input of chain 1. At the top the
export link is the tightest group for setup, with +29.1 ps at SS, and a
retire input for hold, with +7.3 ps at FF, which is also the top's worst
hold slack in the functional mode. The top's worst setup slack, +14.0 ps at
SS, is a register file's read data into a bank's count register.

In shift every group of the partition keeps at least +1273 ps of setup slack
at SS (release run at 9b46185 on P7), and every group of the top at least
+1521 ps (release run at 9b46185 on T27), and hold is as in the functional
mode (``make
port-slack PORT_SLACK_MODE=shift`` on the same runs). ``scan_en`` and ``test_mode`` are held by case analysis
in both modes, so no path from them is timed at either level, and the budget
of 3.5 ns (partition) and 2.0 ns (top) that *Quiraing-HPP interface* gives
``scan_en`` is not checked.

Crossings at the top
--------------------

The partition's crossing ports meet their bounds in two parts. Inside the
partition, ``ev_wptr_gray``, ``ev_flush`` and the status outputs are held to
the 583 ps budget of a ``clk_trc`` output. At the top, the path from the
partition's launching register, through its timing view, to the
synchronizer on ``clk_prof`` or ``clk_cfg`` is bounded by one period
(833 ps). In the other direction the top bounds ``cfg_enable``,
``st_drops_ack`` and ``cfg_hash_seed`` by 583 ps from their ``clk_cfg``
registers to the partition pins, and ``rst_trcK_n`` by 583 ps from the top's
pin to partition K's pin, and the partition holds the last 250 ps.

When the partitions are linked in flat, those partition pins become
hierarchical and the top's bounds on them drop out. Flat timing gives them
again as one period through the pins (*Flat timing and clock report*,
section Constraints at the boundary).
