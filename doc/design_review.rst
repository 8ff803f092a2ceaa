=========================
Lingen-VTX design review
=========================

The plan of Lingen-VTX was checked before design work by working concrete
cases through it against the requirements. Every fault below was shown with
a failing case, and the plan was fixed before any RTL was written. Rows 11
to 15 come from a second pass over the fixed plan. Rows 16 to 18 are
counterexamples from the scheduler's protocol models (the specification,
section Protocol model), fixed before the scheduler's RTL was written.
Rows 19 to 27 come from the same kind of review of the late change's ECO
plan (the specification, section Late change), fixed before its RTL patch
was written. Rows 28 to 36 come from the review of the plan for spare cells
and the metal-only change (the Lingen-VTX late change ECO, section
Metal-only change), rows 33 to 36 from a reviewer who had only the
requirements, the specification and that plan. Testbench runs are named by
their ``+test`` argument, and runs of the ECO bench (``eco/tb.patch``) and
of the metal-only bench (``eco/metal/tb.patch``) are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After a reset or restart the receiver still holds four frames while
       the link restarts with four credits. The old credits retire new
       frames, so bank 0 is freed while lane 0 still reads it and the writer
       takes it. A credit line held high at reset release also counts as an
       edge.
     - high
     - After any reset or restart the link ignores credit until
       ``link_credit`` has been low for one full timeout, then gets four
       credits. The edge detector has no reset and follows the input. A
       credit with no frame owed is dropped and counted.
     - ``+test=credit_hold``, ``+test=resets_core`` (a credit in the first
       cycle after a chip reset)
   * - 2
     - A part reset clears one side of a Gray-pointer FIFO. A pixel path
       reset with the FIFO empty at pointer 21 lets the core side read 11
       stale words, which repeats pixels or applies a configuration twice.
       A datapath reset does the same to each link FIFO.
     - high
     - Part resets are self-clearing pulses that cover both sides of every
       FIFO inside them, the pixel FIFO through a reset synchronizer per
       side and a link FIFO's read side through a synchronous hold. The
       writer frees a partly written bank and waits for the next line.
     - ``+test=resets_core``, ``+test=resets_lanes`` (the EOFa must follow
       each lane's pulse within its specified time, so stale link FIFO
       words would show)
   * - 3
     - A link FIFO depth of 13, chosen for the cell count, wraps its Gray
       pointer at 26 with a three-bit change, and the read side decodes a
       wrong pointer several times a line.
     - high
     - The depth is 4, 8 or 16.
     - Gray pointer assertion in every run, cell count of each depth at
       first synthesis
   * - 4
     - A lane reset alone stops a frame half way without an abort
       acknowledge. The bank stays with the lane, and the link waits for
       its timeout and a second restart.
     - high
     - A lane reset is a scheduler event like a timeout. The link goes down,
       its lines are reissued, and the bank is freed once the lane is in
       reset.
     - ``+test=resets_lanes``, ``+test=link_down``
   * - 5
     - Padding a short line on the write side stalls the writer for up to
       381 cycles, and the pixel FIFO overflows into the next line.
     - medium
     - The writer never stalls. It stores the word count, and the framer
       sends zeros past it. A full pixel FIFO drops words and flags the line.
     - ``+test=short_long``, ``+test=overflow``
   * - 6
     - The link output window left out on-chip delay. Data went through
       both clock trees, a 1.5 to 2 mm route and the test multiplexer while
       the forwarded clock did not, so the far links missed setup by 0.15
       to 0.6 ns.
     - high
     - The output registers sit beside their pads on one ``clk_link`` leaf
       level, and the forwarded clock's inverter sits beside its pad on the
       same level, so the tree insertion cancels.
     - sign-off timing of ``func`` at the slow and fast corners, output
       setup and hold against ``clk_link_fwd`` with 10 pF (chip_r16)
   * - 7
     - The CRC went out as a whole 64-bit word, so a frame was 1,576 bytes
       and the receiver read the unused half as the CRC.
     - medium
     - The gearbox sends only the four CRC bytes, and a frame is 1,572
       bytes.
     - ``+test=crosscheck`` (frame bytes against the reference model), and
       the receiver checks frame length and CRC in every run
   * - 8
     - The pad ring filled two sides to the last slot, but some supply pads
       need an I/O filler beside them, so the ring failed DRC with no room
       to mend it.
     - high
     - The link side holds 46 pads in 48 slots, the core supply pairs move
       to the other sides, and every supply pad has a filler on each side.
       The die stays 3,200 um.
     - DRC of the placed pad ring before RTL freeze, and sign-off DRC of
       the filled chip (chip_r16)
   * - 9
     - The lane's 0.7 ns share of core clock insertion is too small. Its
       tree needs a root, a second level, the clock gate and a leaf level,
       about 0.95 ns at the slow corner.
     - medium
     - The lane keeps 1.0 ns and the pad and top tree 2.5 ns of 3.5 ns.
     - ``tests/timing`` on every chip sign-off run: each lane's own tree
       0.85 ns, 2.57 ns flat from the pad to every ``clk_core`` register
       (chip_r16)
   * - 10
     - Metal5 runs east to west and the SRAMs block Metal1 to Metal4, so
       north-south clock branches could not cross a bank row.
     - medium
     - North-south clock branches and buses use the spine and the strips
       beside the field. Metal5 carries east-west routes over the rows.
     - global route of the top with the placed trunk without overflow,
       and detailed route without violation (chip_r16)
   * - 11
     - The EOF form was fixed. After a frame that ends at positive
       disparity, K28.5 and D21.4 leave the link positive, the idles keep
       it there, and the next SOF starts at positive disparity, which a
       receiver rejects. A byte compare does not see it.
     - high
     - The gearbox tracks running disparity over every byte sent and
       chooses each EOF and EOFa form from it. A part reset never clears
       the tracker.
     - every run (the link receiver tracks disparity and checks every EOF
       form), model selftest
   * - 12
     - A quiet credit input does not show that the receiver is empty. A
       link restarted while its receiver is stalled with four frames gets
       four credits, sends two lines into a full receiver, and the old
       credits that follow free both banks. Both lines are lost without an
       error.
     - high
     - The link sends LR while quiet, and the receiver must discard its
       buffered frames and cancel the credits it owes on LR. The quiet time
       stays as a check. A receiver that ignores LR is outside what the
       chip can detect.
     - ``+test=credit_hold`` (receivers hold four frames through each reset
       and restart, and one cancels its owed credits on LR)
   * - 13
     - A link that fails during vertical blanking owes no frame, so its
       timeout does not run. It takes the next ancillary frame, loses it,
       and goes down later, and the ancillary frame was never reissued.
     - medium
     - The snapshot is held until its frame is credited and is reissued
       ahead of the lines if its link goes down.
     - ``+test=link_down`` (the receiver that takes the ancillary frame
       stops returning credit, and the frame must arrive again on another
       link)
   * - 14
     - A lane reset cleared the output registers that must send idles
       during the reset, so the serializer got a constant byte, and the
       clear changed ``link_data`` asynchronously to ``clk_link``.
     - high
     - The byte output, byte phase, running disparity and idle generator
       are reset only by the chip reset. The link side switches to idles at
       a four-byte boundary on ``clk_link``.
     - ``+test=resets_lanes`` (the receiver checks every ordered set through
       each lane pulse), sign-off crossing check at both levels
   * - 15
     - If the test clock multiplexers follow ``test_mode``, one capture
       pulse on ``clk_core`` clocks all three domains, and a link FIFO
       entry can race the unbalanced link tree on a path that neither mode
       checks for hold.
     - medium
     - The multiplexers select ``clk_core`` only when ``test_mode`` and
       ``scan_en`` are both high. Capture pulses one pad clock at a time,
       so ``func`` timing covers every capture path.
     - sign-off timing of ``func``, and every run at power-up, where
       ``link_clk_fwd`` must follow ``clk_link`` in capture and
       ``clk_core`` in shift. The scan flush (``tests/scan``) shifts a
       pattern through every stitched chain of both levels on
       ``clk_core`` in shift, the pixel domain's chains included, on every
       routed chip since chip_r12 (last chip_r16).
   * - 16
     - Link 1 times out with a frame in lane 1, and ``RESTART`` 1 comes
       before ``abort_ack``. The reset releases the bank but leaves
       ``abort_req`` high, and after the pulse lane 1 acknowledges an abort
       that nothing waits for.
     - high
     - The lane reset event drops ``abort_req`` with the abort wait, and a
       late or repeated ``abort_ack`` is ignored.
     - ``+test=link_down`` (``TIMEOUT`` 2, credit held on the line's link,
       ``RESTART`` 4 to 15 cycles after the timeout, so before and at the
       acknowledge. The line must arrive whole once on another link, and
       eight lines in a row must then find every bank free and use every
       link.)
   * - 17
     - A line is issued to link 1, which times out at once. Lane 1 sees
       ``abort_req`` while idle and acknowledges it, the bank is reissued to
       link 0, and lane 1 then takes the old descriptor and reads a bank
       owned by lane 0.
     - high
     - ``abort_req`` is held low in any cycle that ``desc_valid`` is high
       for that lane, and a descriptor whose link goes down in the cycle it
       would leave the issue stage is dropped.
     - ``+test=link_down`` (the line's receiver holds its credit, and a
       packet that writes ``TIMEOUT`` 1 and then 4 takes the link down in
       each of nine cycles around the issue of frame 1. The line must
       arrive whole on another link before the link is restarted, the link
       must start no frame once down, and frame 1 must both start and not
       start over the sweep.)
   * - 18
     - Frame 1 of a line is issued to link 0 in the first cycle of a
       ``RESTART`` pulse while credit edges on link 1 hold the reset event
       back. The descriptor leaves the issue stage after the pulse, and
       lane 0 reads a bank that the reset event has just put back to ready.
     - high
     - No line is issued to a link whose ``part_lane`` is high or whose
       reset request is pending, and such a link never gets a descriptor
       from the issue stage.
     - ``+test=resets_lanes`` (``RESTART`` of the line's link in half-cycle
       steps over nine cycles around the issue of frame 1, with a credit on
       another link taken in the cycle of the reset event. The link must
       start no frame before its quiet time ends, and the line must arrive
       whole on another link.)
   * - 19
     - The ECO's clock rule took any ``clk_core`` leaf with a free slot. A
       leaf near the scheduler can sit behind the status snapshot's clock
       gate, so a count flop there misses the raise of a line that returns
       to ready while the gate is shut, and the next copy carries the old
       count.
     - medium
     - New flops join only leaves of the ungated top tree. The ECO script
       takes its candidate leaves from the buffers below the new flops' own
       clock net and follows no clock gate, so no gated leaf can be chosen.
     - ECO script's choice of leaves; the ECO bench runs on the ECO chip's
       final netlist in sign-off's gate-level runs (24 of 24 on eco_r13)
   * - 20
     - A new ``issued_last`` register copied ``bank_owner_valid`` one cycle
       late, which is exactly each bank's owner register on the same clock
       and reset. A flat resynthesis can merge the two, and the equivalence
       check then finds a register without a partner.
     - medium
     - The existing owner registers of ``vtx_bank`` and ``vtx_status`` are
       brought out as ``owned`` and no copy is added.
     - sign-off equivalence of the ECO netlist against the resynthesised
       patched RTL
   * - 21
     - "Each later copy carries a higher count" contradicts the hold at
       15. A line returned to ready 16 times sends two copies with 15.
     - low
     - A later copy carries a higher count, or 15 when the copy before
       carried 15.
     - ECO bench ``+test=resets_lanes`` (16 restarts of one line, counts 0,
       4, 8, 12, 15 and 15)
   * - 22
     - "A copy differs in the link number" is false when a line returns to
       the same link after a restart.
     - low
     - A copy differs in header byte 11 and in the CRC, and in the link
       number only when it goes out on another link.
     - ECO bench ``+test=resets_lanes``
   * - 23
     - The plan selected the count on ``issue_select`` and loaded it on
       ``issue_valid``, while the specification used the issue-stage
       registers. Read from the decision cycle, a copy decided in the
       cycle of the return to ready would carry the old count.
     - low
     - One name throughout, the issue-stage registers ``stage_select`` and
       ``stage_valid``, and ``bank_state`` with its real width.
     - protocol model with counts, ECO bench ``+test=link_down`` (a line
       timed out twice arrives with counts 0, 1 and 2)
   * - 24
     - The placement comparison kept only the TopMetal1 and TopMetal2
       layers of the grid, so a change to the Metal1 followpins, the core
       ring or the SRAM joins would pass it.
     - low
     - The ECO script touches no special net, and it counts the special
       wires and vias of each net, layer and via kind before and after the
       edit and stops if any count differs. Metal1 is not compared as a
       layer, because it also carries the ECO's signal routing.
     - the ECO script's special wiring count, and the sign-off ``frozen``
       check of the grid layers
   * - 25
     - Tie cells whose lane pins move to the new header flops were kept
       without a load.
     - low
     - Not taken. The 32 tie cells stay, with no load and no wire, because
       removing them would remove start cells, which the placement
       comparison keeps. Each draws only its leakage.
     - ECO script figures (no start cell removed) and the sign-off
       ``frozen`` check
   * - 26
     - The interface specification showed header byte 11 as zero and left
       its rules to the main specification, so a testbench written from
       the interface alone could not check it.
     - low
     - The byte's table and rules, and their meeting cases, are in the
       interface specification, section Link state byte, marked for the
       ECO chip.
     - ECO bench, every run (both fields in every frame)
   * - 27
     - The new count table is written one edge after the bank table and
       read by the issue stage, but the protocol models were left as they
       were.
     - low
     - The pipeline model gets a two-bit count per bank and checks that
       every copy carries a higher count or the limit, and both frames of
       a copy the same count.
     - ``make model`` on the patched copy (779,996 states, no error)
   * - 28
     - The change needs registers that the netlist lacks. Spare flops that
       keep their reset pins tied would come up at random in a gate-level
       run, so a run from all ones sees ``irq`` high after reset although
       the mask resets to 0, a datapath reset leaves FLAGS bit 7 set, and
       equivalence fails on the reset.
     - high
     - A used spare's inputs, its reset pin included, move from their ties
       to the logic's nets, each reset to the reset net of its RTL
       register. A spare multiplexer holds the snapshot bit, whose register
       stands behind a clock gate.
     - sign-off ``equiv`` and ``gatesim`` at ``vtx_chip_metal``; metal bench
       ``+test=link_up`` (chip and datapath resets)
   * - 29
     - The link-up event was taken as the end of the quiet period alone. A
       take-down in that cycle keeps the link from going up, but the flag
       would still be set.
     - medium
     - The event is the condition that sets ``up``, written as the rise of
       the register, which leaves out a take-down in the same cycle.
     - metal bench ``+test=link_up`` (lane resets swept across the end of the quiet period)
   * - 30
     - Spare groups placed by unit only would leave bank 7's read registers,
       on the chip's worst path, far from any spare.
     - medium
     - One group stands among the read registers of each bank channel.
     - CI floorplan check, ``spare group bank67`` and its neighbours
   * - 31
     - The router moves nets that did not change: in the late change 905
       nets gained wiring for 510 that changed. A metal-only change that
       moved other nets could not be compared with its start.
     - medium
     - The metal-only flow holds every net whose pins do not change as
       special wiring while it routes the changed ones.
     - sign-off ``frozen`` goal ``nets_rerouted`` at ``vtx_chip_metal``
   * - 32
     - Spare flops on clock leaves near the scheduler would take the free
       slots that the late change hangs its flops on, push them onto new
       leaves under farther parents and raise its skew (0.559 ns of 0.6).
     - medium
     - The scheduler's group stands at least 150 um from the descriptor
       header registers, and the late change's new leaves stand where
       their arrival matches their siblings'.
     - own clock skew at ``vtx_chip_eco`` and ``vtx_chip_metal``
   * - 33
     - The plan fed the link events straight into FLAGS bit 7, one cycle
       earlier than every other flag. A snapshot in the first-word cycle
       then shows the bit, and an ``IRQ_CLEAR`` written in the event's
       cycle clears it one cycle later, so the clear wins.
     - high
     - ``ev_link_up`` is registered in the scheduler like every ``ev_*``
       output, on a fifth spare flop.
     - metal bench ``+test=link_up`` (``IRQ_CLEAR`` swept across the event), snapshots by range in ``+test=ancillary``
   * - 34
     - The used spare flops were left off the scan chains, so in capture
       they hold unknown values that reach ``irq`` and the snapshot read,
       and the old ``irq`` cone can no longer be tested.
     - medium
     - The used spare flops are linked into a ``clk_core`` chain by metal,
       their scan enables on ``scan_en``.
     - own scan flush at ``vtx_chip_metal``
   * - 35
     - The plan changed RTL, model and bench but not the interface
       specification, which still read FLAGS bit 7 as never set.
     - medium
     - The interface specification gives bit 7 for ``vtx_chip_metal``: its
       event, timing, reset behaviour, snapshot field and meeting cases.
     - metal bench, every run that checks FLAGS
   * - 36
     - A quiet period can end while a restart of the same link waits behind
       credit edges of other links. The link goes up and sets bit 7, then
       goes down with a link-down event, and the plan gave no outcome.
     - low
     - The interface specification, section Where requests meet, gives the
       outcome, which the frozen scheduler already has.
     - metal bench ``+test=link_up`` (a restart held behind credit edges)
