metal_r2: the metal-only change on eco_r8 with reachable spares (trial)
=======================================================================

A trial of the metal-only flow of 7405771 on the late-change database of
the first spare base (eco_r8, ``runs/spares_r1.rst``), made to learn what
stops the level before the base is built again. It ran ``make chip-metal``
with the late change kept (``make -o chip-eco``), and then
``signoff run signoff/vtx_chip_metal.toml`` with its own ``--out``.

Route
-----

metal_r1 stopped on six spare outputs that other nets' Metal2 covered. The
access step of this flow counted the free Via1 places over each of the 225
spare outputs of eco_r8: 36 had none, 36 had one, and the six outputs that
stopped metal_r1 were among those with none. All three configuration flops
had Q covered and Q_N free. The change step then took only spares with a
free place and gave two covered flop outputs by an inverter on Q_N::

    change: spare_configuration_1/Q is covered, spare_configuration_10 inverts Q_N
    change: spare_configuration_0/Q is covered, spare_configuration_8 inverts Q_N
    change: 70 pin moves, 27 spares
    metal: 70 edits, 65 nets change their pins

With the router free to use Metal2 to Metal5, detailed routing ended with
no violation, but three nets broke the cumulative antenna ratio on Metal3
and Metal4 (351, 240 and 213 of 200 at most) and five rounds of jumpers did
not mend them: the long runs reached the spare gates before their drivers
joined them. With the changed nets held to Metal2 and Metal3, the route of
the 65 nets took 96 s with no violation and no antenna miss, and the splice
found no other net, cell or special wire changed.

The base-layer comparison then found six Activ fill shapes moved. The fill
kept its device-layer fill away from every instance outline, the routing's
via cells included, so new vias moved it. The fill now keeps away from
cells with device layers only, and both chips' GDS compare identical below
Metal1's routing and above Metal5.

Sign-off
--------

``SIGNOFF FAIL vtx_chip_metal (not signed off): 29 passed; failed: slack,
electrical, record``. Frozen (11 of 11), equivalence, LVS, DRC, antenna,
gate-level runs (24 of 24), mutants (survivors 10 and 21, as in CI) and the
goals (cells added, removed, moved and resized 0, nets rerouted 65) passed.
The record has no row for the level yet. The two misses::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst spare_status_20/A 3.401 ns (at most 2.507),
         u_core.u_sched.g_link[0].u_link.up$_DFFE_PN0P_/D 3.393 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.33165 ns (at least 0),
         u_core.u_cfg.cfg_timeout[8]$_DFFE_PN0P_/Q to spare_status_0/D

The links' ``up`` registers stand at about (2,100 to 2,250, 1,450 to 1,570)
um, and the status group at (1,388, 1,264) um. The four event inverters and
NOR2s in the status group hung a branch of about 1 mm on each ``up``
register's D net (``_01059_`` grew from 8.6 um to 1,014 um), whose driving
gate then gave 2.8 to 3.4 ns of slew, and the event path to the
``ev_link_up`` flop missed setup. The scheduler's spare group, placed at the
middle of all the scheduler's registers, stood 800 um from the links.

Decision
--------

The scheduler's group now stands beside the link units (32 cells, with
room for the four events twice over), and the change makes the link events
and ``ev_link_up`` there, with a spare buffer carrying ``ev_link_up`` to
the status group. That needs a new base, so this trial's figures stand for
no level.
