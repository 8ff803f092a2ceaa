============================
Lingen-VTX late change ECO
============================

The late change puts the link-up mask and the line's reissue count into
header byte 11 of every frame. Its behaviour is given in the interface
specification, section Header, and its registers in the specification,
section Late change. We place it as an ECO on the signed-off
chip database. The frozen RTL, flow scripts and database stay as they are,
so ``make`` still rebuilds the signed-off chip. The ECO is a script that
edits a copy of that database, and each RTL, model or testbench change is a
patch in ``eco/`` that is applied to a copy of the repository, never to the
repository itself.

Plan
====

RTL change
----------

The change stays inside the scheduler at the top. Each lane takes the
header whole on ``desc_header`` and registers all 192 bits, so ``vtx_lane``,
its hardened layout and its views do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Change
   * - ``vtx_sched``
     - new input ``bank_owned[8:0]``, new register ``reissue_table``
       (9 x 4) with its update, and two new connections to ``u_desc``:
       ``link_up`` (the links' ``up``) and ``reissue_table``
   * - ``vtx_sched_desc``
     - new inputs ``link_up[3:0]`` and ``reissue_table[8:0][3:0]``. The
       count of the bank in the issue stage is selected on ``stage_select``
       like ``container``, and ``desc_header[95:88]`` loads
       ``{count, link_up}`` on ``stage_valid`` where it loaded zero. A new
       assertion checks that every descriptor has the bit of its own link
       set in the mask.
   * - ``vtx_bank``
     - the owner register ``owned`` becomes an output
   * - ``vtx_status``
     - the owner register ``owned`` of the bank 8 read port becomes an
       output
   * - ``vtx_core``
     - new net ``bank_owned[8:0]`` from the eight banks and ``u_status``
       to ``u_sched``

Every input of the new logic is the output of a register that the frozen
netlist already has, or of a new register. A synthesis of the patched RTL
confirms it: the fan-in cones of the new flops start at exactly the
registers below and at the new flops themselves.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Existing register
     - Bits
     - Used for
   * - ``u_core.u_bank0.owned`` to ``u_core.u_bank7.owned``
     - 8
     - raise of the counts of banks 0 to 7
   * - ``u_core.u_status.owned``
     - 1
     - raise of the count of bank 8
   * - ``u_core.u_sched.bank_state[8:0][1:0]``
     - 18
     - raise (ready) and clear (writing) of each count. The netlist names
       the bits ``bank_state[0]`` to ``bank_state[17]``, bank i in bits
       2i+1 and 2i.
   * - ``u_core.u_sched.stage_select[8:0]``
     - 9
     - count select for the header
   * - ``u_core.u_sched.stage_valid``
     - 1
     - load of header byte 11
   * - ``u_core.u_sched.g_link[0..3].u_link.up``
     - 4
     - link-up mask

The count could be raised from the scheduler's ``reissue`` vector in the
cycle of the table change. That vector is combinational and keeps no name
after synthesis, so the script would have to rebuild the event selection
to find it. A new copy of ``bank_owner_valid`` one cycle later would avoid
that, but each owner register in the banks and in ``vtx_status`` is already
exactly that copy, on the same clock and reset. A flat resynthesis would
merge the two, and the equivalence check would then find no register to
pair with the new one. We therefore take the existing owner registers. The
snapshot has no ``vtx_bank``, but ``vtx_status`` keeps an owner copy for
its read port, so bank 8 needs no new flop either.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - New register
     - Bits
     - Netlist names
   * - ``u_core.u_sched.reissue_table[8:0][3:0]``
     - 36
     - ``reissue_table[0]`` to ``reissue_table[35]``, bank i in bits 4i+3
       to 4i
   * - ``u_core.u_sched.u_desc.desc_header[95:88]``
     - 8
     - ``desc_header[88]`` to ``desc_header[95]``

Netlist change
--------------

We synthesised the frozen and the patched RTL with the flow's own
synthesis settings. The new logic is 44 flops and the 253 gates that feed
only them.

===================================================  =======  =======
Part                                                 Flops    Gates
===================================================  =======  =======
``reissue_table`` with its update                    36       181
header byte 11 and its select                        8        65
gates feeding both                                            7
total                                                44       253
===================================================  =======  =======

The gates take 1,999 um2 at the typical corner, and the flops take
2,794 um2 as scan flops, so the change is about 4,790 um2 before repair.
That is 1.0% of the chip's 462,295 um2 of cell area and 0.9% of its 33,495
cells. The whole netlist grows from 17,721 to 18,021 cells and from 3,742
to 3,786 flops. The 3 cells beyond the new logic come from ABC restructuring
shared logic, which is not part of the ECO. The fan-in cones of the
new flops hold 372 cells in all, and 119 of them also drive existing logic.
These are buffers on the ``stage_select`` and ``stage_valid`` fanout (49),
buffers, inverters and state decodes of ``bank_state`` (54), and buffers
and inverters of ``up`` and of the owner registers (16).

The frozen netlist has no flops for header byte 11, since synthesis removed
the eight constant registers, and each lane's ``desc_header[95:88]`` pins
are tied low. The ECO moves those 32 lane pins to the eight new header
flops and adds loads to these existing nets:

- the Q nets of the registers in the table of existing registers
- ``clk_core`` leaf nets of the ungated top tree, the ``rst_dp_n`` reset
  net and the scan enable
- one spare scan input and its tap

The 32 tie cells that held those pins low stay where they are, with no
load and no wire. Removing them would remove start cells, which the frozen
placement comparison keeps, and each draws only its leakage.

Physical ECO
------------

The script starts from the frozen chip's final database and writes its own
flow variant, so the frozen results are never overwritten. It follows
these rules:

- The floorplan, pads, macros, power grid, clock trunk and lanes do not
  change. No start cell is moved, resized or removed, filler cells aside.
  Every start cell is locked before legalisation, and only new cells are
  legalised.
- New cells are placed in free rows beside the logic they join, in the
  scheduler's area between the macro field and the lane cluster. Filler
  cells are taken out of the sites that new cells need and put back after
  routing.
- No clock tree is built. Each new flop joins an existing ``clk_core`` leaf
  net of the ungated top tree, one with no clock gate between the trunk and
  the leaf, near it and driving fewer than 8 loads, since the kit's fanout
  limit of 8 holds on clock nets. The gated leaves behind a
  ``vtx_clock_gate``, such as the status snapshot's beside the scheduler,
  are never used. If the free leaf slots near the scheduler do not suffice,
  a leaf buffer of the same cell as its neighbours is added under an
  ungated parent with a free slot, and that is the only change to the tree.
- The new flops are the scan flop that scan replacement gives their
  neighbours. They form a chain of their own, from the scan input of one of
  the two spare top chains to that chain's tap, which is tied low today.
  No existing chain is cut. The chain is all ``clk_core``, holds 44 flops
  against the limit of 400, and does not end on a synchronizer. The ECO
  adds it to a copy of the stitch report, so the scan flush checks it with
  the others.
- Only new and touched nets are routed again. Their old wires are
  destroyed inside an incremental global route, and detailed routing
  follows. Signals stay on Metal1 to Metal5.
- The script touches no special net. It counts the special wires and vias
  of every layer before and after the edit, and fails if any count
  differs. This covers the Metal1 followpins, which the frozen comparison
  below cannot.
- Setup and hold repair runs on extracted parasitics and only on paths
  through new cells or touched nets. It sizes new cells and places new
  buffers in free rows. A start cell whose new loads are too much for it
  gets a new buffer rather than a larger size. Where an endpoint that met
  setup at the start misses it after the change, the start gates on its
  worst path with an output slew over 1 ns, or else the one with the
  largest slew over 0.5 ns, get a buffer beside them that takes their
  loads, one round after another, as in the route ECO, since start cells
  keep their sizes. On chip_r25's late change two ``stage_select``
  endpoints missed behind a NOR2B with a single load 130 fF away, and with
  that one buffered, ``stage_select[8]`` still missed by 0.107 ns behind
  gates of 0.7 ns slew (eco_r10).
- The route ECO's antenna rule (a diode beside any SRAM input pin within
  10% of its limit) is applied again to the touched nets. Seal ring and
  fill then go into the ECO's GDS as for the frozen chip.

Every new path starts at a register. The raise of a count passes a decode
of ``bank_state`` and a 4-bit saturating increment, and the header paths
pass a nine-way AND-OR select and the load multiplexer. The owner registers
lie within about 500 um of the scheduler's issue stage in the frozen
placement, so their new branches are short. These are a few gate
levels against the 8.695 ns period, so we expect the repair to add hold
buffers on the new paths at most and to leave the chip's worst setup paths
alone.

Verification
------------

The ECO has its own make targets and its own sign-off configuration,
apart from those of the frozen chip. The targets copy the repository, apply
the patches in ``eco/`` to the copy, build the copy's reference netlist,
run the ECO script on a copy of the frozen database and run the ECO's
sign-off. The frozen chip's targets never read ``eco/``.

- Model. The patched reference model writes the crosscheck file in the
  copy and then passes its selftest, which checks the new byte, the
  saturation, the count of a reissued copy and two frames of one line with
  different masks.
- Bench. A testbench patch drops byte 11 from the reserved-byte check and
  checks every received frame against the rules of the interface
  specification, section Header: the carrying link's bit is set, a line's
  first copy carries 0 when no link has gone down since it was written, a
  later copy carries a higher count, or 15 when the copy before carried
  15, and both frames of one copy carry the same count. The mask is
  checked at the receivers against the links that the bench knows to be up
  or down around each frame's start, since the bench sees only the chip's
  pins, and an RTL assertion checks the carrying link's bit at each
  ``desc_valid``. ``+test=crosscheck`` compares whole frames with the
  model. ``+test=link_down`` times one line out twice (counts 0, 1 and 2),
  ``+test=resets_lanes`` restarts one line's link 16 times (counts up to
  15 and held there), and ``+test=resets_core`` checks the counts after a
  datapath reset. Every run passes on the patched
  RTL and on the ECO netlist, and coverage and mutants meet the frozen
  chip's bars.
- Equivalence. The sign-off equivalence check compares the ECO's final
  netlist with a synthesis of the patched RTL, register by register, and
  its RTL check compares it with the patched RTL. The new flops are named
  after the patched RTL's registers so that the checks pair them. Every
  existing flop keeps its cell name in the resynthesis, except the two
  flops of ``u_core.u_writer.line_next[1:0]``. They have generated cell
  names in the frozen netlist, and one of them in the resynthesis too,
  while their Q nets keep the register's name in both.
- Frozen comparison. The ECO's ``[frozen]`` table starts from the frozen
  chip's final database and keeps ``ports``, ``placement``, ``pins``,
  ``pin_order`` and ``outline``, and lists the layers TopMetal1 and
  TopMetal2, which carry the grid straps. Metal1 is left out because the
  followpins share it with signal wires, so a comparison there would flag
  the ECO's own routing. The clock tree comparison excepts the new flops and the new clock leaf
  buffers, with the reason in the configuration. We record cells added,
  resized, moved and removed and nets rerouted, and expect no start cell
  resized, moved or removed.
- Sign-off. The ECO's configuration includes the chip's limits unchanged.
  The project's own checks run on the ECO database too: flat timing with
  ``clk_core`` insertion and skew, IR sum, current density, pad list,
  routed layers, the scan flush and the four-state run.
- Protocol model. A patch adds a two-bit count per bank to the pipeline
  model, updated as in the RTL, and checks that each copy carries a higher
  count than the one before, or stays at the limit, and that both frames
  of a copy carry the same count. The result is in the specification,
  section Late change. The link model leaves out header fields and does not
  change.

Result
======

The ECO was run on the frozen chip's final database by ``make chip-eco``
and signed off at ``vtx_chip_eco``. The figures below are from eco_r1, on
chip_r17's database. The release run (chip_r18 and eco_r2, from a clean
checkout) rebuilt both and gave the same sign-off figures, within 0.1%,
and the same frozen comparison; its mutant figures are given below.
On the present floorplan (chip_r19, ``runs/chip_r19.rst``) the first ECO
(eco_r3) left one new net over its capacitance limit, the Q net of the
new flop ``desc_header[89]`` (609.3 fF against 600 fF), since the script's
rounds buffered only start nets. From commit 3a5fa4f a new net that a
round's repair leaves over its limit is buffered in the next round, and
eco_r4 signed off: 396 cells added, none moved, resized or removed.

The script copied the patch's 291 gates and 44 flops into free rows, hung
the new flops on existing ``clk_core`` leaves and on 7 new leaf buffers
(``sg13g2_buf_16``, driven from four leaf nets of the south register trunk),
and stitched them as scan chain 22 on the spare ``pix_rgb[22]`` input. The
32 lane pins of header byte 11 moved from their tie cells to the new header
flops. Timing repair added buffers on 8 existing nets that the router had
pushed over a slew or capacitance limit. One more buffer splits the Q net
of link 0's ``up`` register, which was at its fanout limit, and it also
took the scan input of one existing flop. No antenna diode was needed.

.. list-table:: cells and wires
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (script, filler cells aside)
     - 408
   * - cells added (sign-off ``frozen``)
     - 395
   * - start cells moved, resized, removed
     - 0, 0, 0
   * - nets rerouted (script, whose pins changed)
     - 510
   * - nets rerouted (sign-off, whose wiring changed)
     - 905
   * - special wires and vias
     - 105,516, none changed
   * - wire length
     - 3.011 m to 3.081 m
   * - cells over both levels
     - 33,495 to 33,792

.. list-table:: sign-off before and after (frozen chip_r17, ECO eco_r1)
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup, func, slow
     - +0.214 ns
     - +0.215 ns
   * - hold, func, fast
     - +0.100 ns
     - +0.100 ns
   * - hold, shift, fast
     - +0.100 ns
     - +0.087 ns
   * - setup, shift, slow
     - +7.287 ns
     - +7.276 ns
   * - clock slew, typical
     - 120.8 ps
     - 121.6 ps
   * - IR drop (sign-off)
     - 0.514%
     - 0.524%
   * - power
     - 143.95 mW
     - 144.44 mW
   * - ``clk_core`` insertion and skew (own flat timing)
     - 2.57 ns, 0.49 ns
     - 2.57 ns, 0.49 ns over 6,416 registers

The frozen comparison kept ports, outline, pins, pin order, placement, the
clock tree (the new flops and leaf buffers excepted, 51 changes) and the
TopMetal1, TopMetal2, TopVia1 and TopVia2 layers with no change. The
sign-off run passed every check (31), and every own check on the ECO
database passed: flat timing with insertion and skew, IR sum, current
density, pad list, routed layers, the scan flush of every chain including
chain 22 (44 flops) and the four-state run.

Misses and limits:

- Eco_r1's mutant analysis caught 28 of 30 and 19 of 20. Mutant 94 (the
  saturation test of bank 5's count inverted) survived because no run
  reissued a line from bank 5. ``+test=credit_hold`` now restarts every
  link with every bank issued, and fails on a scratch copy of the
  patched RTL with that mutation.
  In eco_r2 mutant 94 was caught: 28 of 30 and 20 of 20, the survivors
  being 10 (``desc_base`` without reset) and 21 (the pixel clock
  multiplexer's test select), the frozen chip's two, of which the frozen
  chip's analysis sets 10 aside by rule.
- The 32 tie cells stay without a load, as planned.
- The new leaf buffers change the clock tree, which the configuration
  lists as an exception with its reason.

Metal-only change
=================

The host is to learn that a restarted link carries traffic again without
waiting for the next ancillary frame. The change is made on the late-change
chip, ``vtx_chip_eco``, the chip as delivered, and gives the level
``vtx_chip_metal``. It uses spare cells of the base and changes only metal
and via layers. ``vtx_chip`` and ``vtx_chip_eco`` keep FLAGS bit 7 at 0.

Behaviour
---------

- FLAGS bit 7 (link up) is set whenever a link goes up from quiet. The
  event is the condition that sets the link's ``up`` register: the end of
  the quiet period (``quiet_done``: quiet, no credit level, count at its
  limit) without a take-down of that link in the same cycle. It includes
  the first bring-up after a chip or datapath reset, and the bring-up
  after a restart. Like every ``ev_*`` output of the scheduler, the event is
  registered one cycle after the table change: the quiet period ends in
  cycle t, ``up`` rises at the edge that ends cycle t, ``ev_link_up`` is
  high in cycle t+1, bit 7 is set at the edge that ends it, and ``irq``
  follows one cycle later. Bit 7 therefore meets ``IRQ_CLEAR`` and the
  snapshot exactly as bit 4 does for a link that goes down.
- Events of several links in one cycle set the one bit.
- ``IRQ_MASK`` bit 7 enables bit 7 on ``irq``. ``IRQ_CLEAR`` bit 7 clears
  it, and an event in the clearing cycle keeps it set, as for bits 0 to 6.
- The snapshot's FLAGS byte (word 3, bits 7:0) shows bit 7 as it stands at
  the snapshot, as for bits 0 to 6.
- FLAGS, bit 7 included, is cleared by the chip and datapath resets.
  ``IRQ_MASK`` is reset only by the chip reset, so it survives a datapath
  reset. After a datapath reset every link is quiet, goes up one quiet
  period (one timeout) later and sets bit 7, so with mask bit 7 set ``irq``
  rises one timeout after the reset. After a chip reset the mask is 0, so
  bit 7 is set after the first quiet period but ``irq`` stays low.
- ``IRQ_CLEAR`` keeps its rule that a write during the datapath reset meets
  FLAGS in reset and has no effect.

RTL change
----------

The change is a patch applied on top of the late change's patches, to a
copy of the sources.

- ``vtx_sched_link``: new output ``went_up``, the cycle's set condition of
  ``up``. It is written as the rise of the register, ``!up`` and the
  register's next value being 1, which in every reachable state equals
  ``quiet_done & !take_down`` (a quiet link is never up, and ``reset_end``
  needs ``in_reset``, which excludes quiet). Written so, it is a function of
  the ``up`` flop's D and Q nets only, which the spare gates can reach, and
  the equivalence check, which compares next-state functions from matching
  states, can prove the spare logic against it.
- ``vtx_sched``: new registered output ``ev_link_up``, the OR of the four
  ``went_up``, beside ``ev_link_down`` and with its reset.
- ``vtx_core``: the new net from ``u_sched`` to ``u_status``.
- ``vtx_status``: FLAGS and its snapshot copy become eight bits wide, with
  ``ev_link_up`` as event 7, ``irq`` takes all eight bits of
  ``cfg_irq_mask``, and word 3 bit 7 reads the snapshot's bit 7.
- ``vtx_cfg`` is unchanged. It already stores bit 7 of ``IRQ_MASK`` and
  ``IRQ_CLEAR``, but synthesis removed both bits, since nothing read them.

The model (``model/vtx_model.py``) gets the same rules, and the testbench
checks FLAGS bit 7, ``irq`` and the snapshot byte.

Netlist change on spare cells
-----------------------------

The signed-off netlist has none of the five registers that this needs:
``cfg_irq_mask[7]``, ``irq_clear[7]``, ``ev_link_up``, ``flags[7]`` and
``snap_flags[7]``.
Each becomes a spare flop (``sg13g2_sdfrbp_1``, a scan flop with Q and
Q_N) of the configuration, scheduler or status group, whose inputs, reset
included, move from their tie cells to nets of the logic. The tie cells stay. Spare flops are
on ungated ``clk_core`` leaves, and the snapshot's gated clock net cannot
gain a sink, so the snapshot bit is a spare flop behind a spare
multiplexer that reloads it on ``snap_take`` and holds it otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Function
     - Spare cells and connections
   * - link n goes up, n = 0..3
     - ``inv`` of the ``up`` flop's D net, ``nor2`` of that and the flop's
       Q: ``!up & up_next``
   * - ``ev_link_up``
     - flop, D from two ``nor2`` and one ``nand2`` over the four link
       events, reset on the scheduler's reset; a ``buf`` carries Q to the
       status group
   * - ``irq_clear[7]``
     - flop, D from a ``nor2`` of the inverted value bit 7 and the
       inverted ``IRQ_CLEAR`` strobe, reset on the configuration reset
   * - ``cfg_irq_mask[7]``
     - flop, D from a ``nand2`` (inverted ``IRQ_MASK`` strobe, Q) and an
       ``o21ai`` (inverted value bit 7, inverted strobe, the ``nand2``), as
       bits 0 to 6 load and hold, reset on the configuration reset
   * - ``flags[7]``
     - flop, D from ``a21o``: (Q AND ``irq_clear[7]`` Q_N) OR
       ``ev_link_up`` Q, reset on the datapath reset
   * - ``irq``
     - the ``irq`` flop's D moves to an ``a21o``: (``flags[7]`` AND
       ``cfg_irq_mask[7]``) OR the old D net
   * - ``snap_flags[7]``
     - flop, D from ``mux2`` (hold Q, or ``flags[7]`` when ``snap_take``),
       reset on the datapath reset
   * - snapshot read, word 3 bit 7
     - ``nand2`` of ``read_word[1:0]``, ``nor2`` of that and
       ``read_zero`` (word 3 selected), and a ``mux2`` ahead of the
       ``snap_dout[7]`` flop's D: the old D net, or ``snap_flags[7]`` when
       word 3 is selected (the old net is 0 then)

The netlist carries value bit 7 and both write strobes only inverted. The
strobes are the nets that bits 0 to 6 of the same registers use, and value
bit 7 is the net that loads bit 7 of ``USER`` and ``TIMEOUT``. In all: five
flops, two ``mux2``, two ``a21o``, one ``o21ai``, eight ``nor2``, three
``nand2``, four ``inv`` and one ``buf``. The configuration group gives
the two configuration bits, the scheduler's group, beside the links'
``up`` registers, the four link events and ``ev_link_up``, and the status
group the rest. On the first spare base the events stood in the status
group, about 1 mm from the links: the ``up`` registers' D nets then drove
1 mm branches (slew 3.4 ns against 2.51 ns) and the event path missed
setup by 0.33 ns (trial metal_r2, ``runs/metal_r2.rst``).

A spare is taken only where its output keeps a free Via1 place, since the
base's router may have covered an unused output with another net's Metal2
(six such outputs stopped the first route). Where a flop's Q is covered
and its Q_N free, an inverting spare of the group (an inverter, or a NOR2,
NAND2 or OR-AND-invert gate with its inputs joined) on Q_N gives Q. The
step ``flow/vtx_chip_metal/access.py`` counts the free places. Where the
configuration group's one OR-AND-invert gate is covered, a ``mux2`` and an
inverting spare give ``cfg_irq_mask[7]`` the same load and hold,
D = NOT(strobe_n ? Q_N : value_n). A group with no reachable spare of a
kind lends from the nearest group that has one; the trial on chip_r25's
late change that took the OR-AND-invert gate from ``bank45``, 500 um
away, missed setup by 0.96 ns on 2 mm of wire.

The script ``flow/vtx_chip_metal/change.tcl`` writes these moves for the
signed-off database. It names each signal by a register pin and joins the
copy of it, behind the repair buffers, that stands nearest and has a load
to spare, so that no net goes over the fanout limit of 8. Where no copy
has a pin within 100 um of the pin to be joined, a spare within 250 um
makes a local copy: a buffer, or else an AND-OR gate by its OR input, a
multiplexer by the input that its low select passes, an XOR gate or a
delay cell, its other inputs tied low. The copy takes one load of the
signal within 250 um of it, so that the source keeps its count, and only
a load with at least 1.5 ns of setup slack in the start database's own
extraction; its source is the copy whose driver has the most setup slack.
A new gate in front of a register pin goes in front of the string of
single-load buffers that ends at that pin, so that the base's long net
keeps its wire. The up registers' Q nets are joined before their D nets. Where
neither a near copy nor such a spare is found, the nearest far copy
serves. On metal_r15 that joined link 2's up register, the next-state
nets of links 2 and 3 and the scan enable of one used flop from afar, and
one buffer came from the writer's group, 584 um away: the scheduler's
group has too few spares for all eight up-register nets.

Unused spare flops are on no scan chain, since their outputs stay unloaded
in the base. The five used flops join a ``clk_core`` chain by metal, so
that full scan holds and no untested X reaches ``irq`` or ``snap_dout[7]``
in capture: each one's scan enable moves from its tie to ``scan_en``, and
they are linked in series between two neighbouring flops of a chain that
passes the status and configuration groups (the first one's scan input
from the earlier flop's Q, the later flop's scan input from the last
one's Q). The configuration pair, the scheduler's flop and the status pair
each take a link of a chain beside their group. Their resets follow the nets
that they join, which in test mode follow ``rst_n``. A spare delay cell
goes into a new scan link whose hold misses in shift mode.

Layout and sign-off
-------------------

``flow/vtx_chip_metal`` reads the signed-off ``vtx_chip_eco`` database and
changes only pin connections. It adds, removes, moves or resizes no cell,
and changes no filler, tie or diode cell. It routes only the nets whose pins
change and holds every other net as special wiring, so the router moves no
other net. Antennas on the new routes are fixed by layer changes, since no
diode can be added: the changed nets route on Metal2 and Metal3 alone, so
that each is whole, driver included, once Metal3 is made. With Metal4 and
Metal5 allowed, three long nets of the first trial broke the cumulative
ratio (351 of 200 at most), and jumpers did not mend them. Setup and hold on the touched paths are met with spare
cells only (a spare buffer or delay cell where needed). Metal fill is done
again, the base layers' fill is kept.

``signoff/vtx_chip_metal.toml`` takes the synthesis of the RTL with both
patches as ``files.synth``. Its ``[frozen]`` table starts from the
``vtx_chip_eco`` database and keeps ports, outline, pins, pin order,
placement, base layers and clock tree, and TopMetal1, TopMetal2, TopVia1
and TopVia2. Its goals hold cells added, removed, moved and resized at 0
and nets rerouted at the number of nets whose pins change.

Interface specification
-----------------------

The interface specification gets the bit for ``vtx_chip_metal`` only: the
FLAGS row and its timing, the reset rows (``irq`` about one timeout after a
datapath reset with mask bit 7 set), the snapshot's word 3 bit 7 among the
fields compared by range, and two rows of "Where requests meet": a
take-down in the cycle that the quiet period ends (no bit 7), and a
quiet period that ends while a ``RESTART`` or lane reset of that link waits
behind credit edges (the link goes up, sets bit 7, then goes down when the
reset is taken, which counts a link-down event and sets bit 4).

Tests
-----

The bench of the late change, with a patch of its own, checks FLAGS bit 7,
``irq`` and the snapshot byte in the runs that move them: link down and
restart, a take-down that meets the end of the quiet period, a quiet period
that ends while a restart waits behind credit edges, the chip and datapath
resets, mask and clear (a clear written in the event cycle), and a
snapshot taken as bit 7 sets. The scan flush runs through the chain that
holds the used spares. It runs on the patched RTL and on the
netlist, beside the frozen and late-change benches in CI.

Result
------

The first spare base (eco_r8, ``runs/spares_r1.rst``) stopped the route
on six spare outputs that the base's router had covered; the access step
and the Metal2-and-Metal3 route mended that (metal_r2,
``runs/metal_r2.rst``), and the events then moved beside the links.

On the late change of the frozen chip with the repaired lane (eco_r13)
the change signed off as metal_r15 (``runs/reset_r1.rst``): 88 edits, so
that 90 nets change their pins, routed with no violation and no antenna
miss. Its frozen comparison passed (no cell added, removed, moved or
resized, and ports, outline, pins, pin order, placement, base layers,
clock tree and the four grid layers as they were), the base layers of its
GDS were identical to the late change's, and sign-off gave setup
+0.054 ns (against the late change's +0.080 ns) and hold +0.100 ns. The
own checks passed: the scan flush through the new chain links, the
four-state runs, flat timing with ``clk_core`` skew 0.570 ns (0.598 ns
with the derate, limit 0.6 ns), and a VDD drop of 0.542% summed over
both levels (``tests/power/ir_sum.py``).
