Timing constraints
==================

The profiler has three kinds of clock. ``clk_prof`` (833 ps) runs the top's datapath and every partition's
read side, ``clk_cfg`` (1666 ps) is ``clk_prof`` divided by two inside the top, and ``clk_trc0`` to ``clk_trc7``
(833 ps at most) come from the cores with no phase relation to ``clk_prof`` or to each other. Each level has
one constraint file per mode, and both modes source a common file for that level:

============================ ===================================================
file                         contents
============================ ===================================================
``hpp_part.func.sdc``        partition, functional mode figures, case analysis
``hpp_part.shift.sdc``       partition, scan shift figures, case analysis
``hpp_part.common.sdc``      partition clocks, ports and exceptions
``hpp_top.func.sdc``         top, functional mode figures, case analysis
``hpp_top.shift.sdc``        top, scan shift figures, case analysis
``hpp_top.common.sdc``       top clocks, ports and exceptions
============================ ===================================================

Times are in ps and loads in fF. Every clock has 25 ps of setup and 8 ps of hold uncertainty, and every
cell and net is derated by 5% early and late. The register file (``fakeregfile_128x64``) has only a typical
view, so its cells are derated by 10%, which turns its 218 ps clock-to-output into 240 ps.

Clocks
------

===================== ============== ====================================================
clock                 period (func)  source
===================== ============== ====================================================
``clk_prof``          833            top port ``clk_prof``; partition port ``clk_prof``
``clk_trc0..7``       833            top ports ``clk_trc0`` to ``clk_trc7``
``clk_trc``           833            partition port ``clk_trc``
``clk_cfg``           1666           buffer ``u_clk_out`` in ``u_clk_div`` (top only)
===================== ============== ====================================================

In scan shift every clock port runs at 5000 ps, and ``clk_cfg`` is a combinational copy of ``clk_prof``
through the divider's bypass.

``clk_cfg`` is created on the output pin ``Y`` of ``u_clk_out``, the kit buffer (``BUFx4_ASAP7_75t_R``) that
closes the divider after its bypass mux. A generated clock on the toggle register's own output stops the
clock tree builder, and synthesis gives the mux no fixed name, so the buffer is instantiated in the RTL and
kept by name (``u_clk_div.u_clk_out`` in the netlist) through synthesis, buffer removal and repair. The
constraint stops with an error if that pin is missing, because a missing ``clk_cfg`` would leave the whole
configuration domain untimed.

In func the mux's inputs that the toggle does not drive are cut from its output with ``set_disable_timing``.
Otherwise the timer also follows ``clk_prof`` through the mux's consensus term, an early ``clk_cfg`` path that
never carries the divided edge, and every ``clk_cfg`` hold check lost about 100 ps to it at FF in run R2 (*Top
clock balance and routing*, section Causes). Runs T7 to T14 avoided that path by taking the generated clock's
source at the toggle's clock pin, but with that source the sign-off timer did not finish a session of the top
in 60 minutes (commit 2316c09, with T14 the current layout). The source is therefore the ``clk_prof`` port
again. In shift the mux is left whole, since the copy of ``clk_prof`` passes through it there.

The bypass leg skips the toggle's clock-to-output and its inverter, 50 to 59 ps at FF and 111 to 130 ps at SS
in run T14 (*Repair price, divider bypass, constant inputs and east straps*, section Divider bypass in scan
shift). With a bare bypass every ``clk_cfg`` register was clocked that much early in shift, and the paths from
``clk_cfg`` to ``clk_prof`` registers missed hold at FF by 16.4 ps in the sign-off run on T14. The clock tree
step therefore puts four ``HB1xp67`` delay cells between the root and the mux's two bypass inputs. In trial
sessions on the T14 layout they brought the shift latency of ``clk_cfg`` to within 5 ps (FF) and 16 ps (SS) of
its functional latency (same record and section). No constraint names them, and functional timing never passes
through them because those inputs are cut in func.

Synthesis builds the bypass mux as one ``OA222`` cell with a consensus term of ``clk_prof`` and the toggle,
so the timer infers a clock gating check between them. In func the output follows the toggle whatever
``clk_prof`` does, and in shift it follows ``clk_prof`` whatever the toggle does, so the check guards no
glitch. We disable it with ``set_disable_inferred_clock_gating`` on the cell that drives the buffer. Left in,
it read as a hold slack of -2354 ps in shift in run T2 (*Placement closure at 833 ps*).

The thirteen trunk gates are ``ICGx1`` cells, whose Liberty carries setup and hold checks on ``ENA``. Their
enables are therefore timed as ordinary clock-gating checks against the ungated trunk at every corner, and
no extra command is needed.

Modes
-----

====== ============ ============== ====================================================
mode   ``scan_en``  ``test_mode``  effect
====== ============ ============== ====================================================
func   0            0              divider on, clock gates follow their enables
shift  1            1              divider bypassed, every gate open, scan muxes select SI
====== ============ ============== ====================================================

Ports
-----

Budgets count from the mean clock arrival at the port registers (``at_mean_arrival``, one of the sign-off
command's SDC procedures), so every port is registered at its boundary. An input delay is the time that the
outside uses after its clock edge, and the inside keeps the rest of the period less setup and uncertainty.
Every ``-min`` delay is 0.

``at_mean_arrival`` names the register whose clock arrival is nearest the mean as the reference pin, and the
timer then removes the pessimism of the clock path that the port's register shares with it. That credit depends
on which register is nearest, and that depends on what a session loads: sign-off loads one corner and the
partitions' views, flat timing one corner and the partitions' netlists, the layout flow both corners. On T27 a
port path of the export link differed by up to 58 ps between these choices. The top's ECO stage therefore
repairs setup against budgets without reference pins, moved by the slow corner's mean arrival (early for
outputs, late for inputs), which take no credit and hold against any register near the mean, and repairs hold
against the constraints as written.

Top
~~~

============================== ============== ====== ============
ports                          clock          func   shift
============================== ============== ====== ============
``rtK_*`` in, ``rtK_drop`` out ``clk_trcK``   542    3250 (65%)
``axil_*`` in and out          ``clk_cfg``    700    2100 (42%)
``exp_*`` in and out           ``clk_prof``   375    2250 (45%)
``cfg_phase`` out              ``clk_prof``   375    2250 (45%)
``scan_in``, ``scan_out``      chain clock    333    2000 (40%)
============================== ============== ====== ============

The retire, AXI4-Lite and export budgets are the requirements'. ``cfg_phase`` leaves the same west edge on
the same clock as the export link, and its neighbour captures it as it captures ``exp_valid``, so it takes
the export link's 375 ps. A scan port takes the clock of its chain: ``scan_in[2K]`` and ``scan_in[16+K]`` run
on ``clk_trcK``, ``scan_in[2K+1]`` and ``scan_in[25..31]`` on ``clk_prof`` and ``scan_in[24]`` on ``clk_cfg``
(the same for ``scan_out``). In shift the tester's side takes 40% and the route across the die to the first
and last flop of a chain keeps 3000 ps. The functional scan budget is the same 40% of the period.

In func the scan ports carry no data. With ``scan_en`` low every scan flop takes its ``D`` input, and no
tester samples ``scan_out``, whose chain ends are functional flops anywhere on the die (a partition's last
flop can be 400 um from the west edge). So func mode has ``set_false_path -setup`` from every ``scan_in``
and to every ``scan_out``, and keeps their hold checks. Shift times the same paths at its own period.

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF at the top and 2 fF at the partition, which
is a few microns of wire and one flop inside the top. The partition's timing views must be written with no
driving cell, because the view would count the clock port's driver into every arc (about 25 ps, an estimate
that was not measured). The session that writes the views sets ``writing_views`` to 1 before it reads the
constraints.

Partition
~~~~~~~~~

Every partition port is registered on both sides of the boundary, so a boundary path runs from a flop in
one level to a flop in the other. We split its 833 ps period so that the partition takes 30% and the top
the rest:

.. math::

   t_\mathrm{inside} = 0.30 \times 833 = 250\ \mathrm{ps}, \qquad
   t_\mathrm{outside} = 833 - 250 = 583\ \mathrm{ps}

The partition's input and output delays are therefore 583 ps. Inside, 250 ps less 25 ps of setup and 25 ps
of uncertainty leaves about 200 ps for the input buffer and the wire to the first flop, which is enough for
port flops placed within about 30 um of their pin. The top's 583 ps covers a clock-to-output of about 50 ps,
a route along the spine to the ingress buffer or the activity logic, and the far flop's setup.

The retire ports are the exception. The top registers ``rtK_*`` in its 10.80 um strip along the die edge,
right outside the partition's north edge, and the partition's own port register (``part_retire_in``) sits at
that same edge. The top's side of the path is then a clock-to-output, at most 12 um of wire and a buffer,
about 100 ps, and 30% would leave the partition's side shorter than it needs. We give the partition's ``rt_*``
ports the same 542 ps as the top's retire ports, so the partition keeps 291 ps and its T0 flops follow the
same rule as the top's port flops: 291 ps less setup and uncertainty, at the outward edge.

============================================================================== ============ ==== ==========
ports                                                                          clock        func shift
============================================================================== ============ ==== ==========
``rt_*`` in, ``rt_drop`` out                                                   ``clk_trc``  542  3250 (65%)
``ev_wptr_gray``, ``ev_flush``, ``st_drained``, ``st_drops``, ``st_drops_req`` ``clk_trc``  583  3500 (70%)
``ev_valid``, ``ev_record``, ``ev_rptr_gray``, ``ev_credit``, ``rst_prof_n``   ``clk_prof`` 583  3500 (70%)
``scan_in[0]``, ``scan_out[0]``                                                ``clk_trc``  583  3500 (70%)
``scan_in[1]``, ``scan_out[1]``                                                ``clk_prof`` 583  3500 (70%)
============================================================================== ============ ==== ==========

``rst_prof_n`` leaves the top's reset synchronizer on the ungated ``clk_prof``, so it is an ordinary
synchronous input. The outputs on ``clk_trc`` cross into ``clk_prof`` or ``clk_cfg`` at the top, but they
leave flops on ``clk_trc``, so their 250 ps inside is held against that clock. This keeps the bits of a Gray
pointer or of the held drop count close together where they reach the top's synchronizers.

The split adds up to one period only when the two levels' port registers see the same mean clock arrival.
Every ``clk_prof`` leaf, inside the partitions too, is planned at about 530 ps, and the top's tree is
balanced against the latency in the partition's view. Any difference that remains moves time from one
side to the other, and only flat timing across the levels shows it.

Asynchronous crossings
----------------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check removed with
``set_false_path -hold``. The bound is one period of the faster clock (833 ps in func). A crossing that
passes a partition boundary is split like a port: 250 ps inside the partition and 583 ps in the top. No
clock group or full false path is used, because those would remove the bound. ``clk_cfg`` to ``clk_prof``
is synchronous and has no exception.

============================ ====================== ======================================== ==========
from                         to                     signals                                  bound
============================ ====================== ======================================== ==========
``clk_trc``                  ``clk_prof``           write pointer, ``w_req``, ``w_ack``,     833
                                                    queue words (partition)
``clk_prof``                 ``clk_trc``            read pointer, ``r_flush`` (partition)    833
``clk_cfg`` (top)            ``clk_trc``            ``cfg_enable``, ``st_drops_ack``         583 + 250
``clk_cfg`` (top)            ``clk_trc``            ``cfg_hash_seed`` (static)               583 + 250
``clk_trcK``                 ``clk_prof``           ``ev_wptr_gray``, ``ev_flush``           833
``clk_trcK``                 ``clk_cfg``            ``st_drained``, ``st_drops_req``,        833
                                                    ``st_drops`` (held under the handshake)
reset ports                  their synchronizers    ``rst_prof_n``, ``rst_cfg_n``,           833
                                                    ``rst_trcK_n``
``rst_trcK_n``               partition K            ``rst_trc_n``                            583 + 250
============================ ====================== ======================================== ==========

The queue words need no synchronizer, because the read side reads a slot only after the synchronized
write pointer covers it, by which time the word has been stable for two ``clk_prof`` edges. ``st_drops`` is
held stable while ``st_drops_req`` is high, and ``top_axil`` samples it only after the synchronized
request.

``cfg_hash_seed`` is static. The slave loads the partitions' copy of ``HASH_SEED`` only at an edge at which
every enable is 0 and stays 0 at the next edge and every partition shows drained, so no hash register uses
the seed while it moves. It still keeps the bound of an asynchronous input, which holds its 32 wires to a
known length.

``rst_cfg_n`` also reaches the asynchronous clear of the ``clk_cfg`` reset synchronizer. That path is
bounded like the other reset paths, and the synchronizer's output to the clears of the slave's ports,
enables and drop acknowledges is timed as recovery and removal on ``clk_cfg``.

In scan shift the same exceptions apply at the shift period (5000 ps, split 3500 and 1500), because the
functional paths between the domains are still timed through the flops' ``D`` pins.

Exceptions
----------

Every exception in the files has its reason in a comment right above it. Besides the crossings, these are
the case analysis lines of each mode, the generated clock ``clk_cfg`` on an inner pin, the disabled gating
check on the divider's bypass mux and the functional setup exceptions of the scan ports.
