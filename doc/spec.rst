==========================
Lingen-VTX specification
==========================

Lingen-VTX takes one 1024x768 video stream at 60 Hz from a graphics
processor and sends it as ARINC 818 over four bonded Fibre Channel links to
external 8b/10b serializers. Pixels are packed into 64-bit words and written
one line per SRAM bank. A scheduler hands whole lines to four lane framers.
Each framer reads its bank, builds two Fibre Channel frames per line with a
CRC-32, and passes the words through a clock-crossing FIFO to a byte gearbox
on the link clock. Each link returns buffer-to-buffer credit on its own pin.
A link that stops returning credit is declared down, and its uncredited
lines are sent again on the others.

The chip is built in IHP SG13G2 with OpenROAD-flow-scripts. It has two
levels. The lane (``vtx_lane``) is a hardened partition placed four times,
and the top (``vtx_chip``) holds the pad ring, the eight SRAMs and the rest
of the logic. What is seen at the pins and at the lane boundary is given in
the interface specification.

Targets
=======

==================  ==============================================================
Target              Value
==================  ==============================================================
Corner              slow, 1.08 V, 125 C, with OCV, and hold also at the fast corner
Clocks              ``clk_core`` 115 MHz, ``clk_pix`` 65 MHz, ``clk_link`` 100 MHz
Scan shift          25 MHz, every domain from the ``clk_core`` pad
Uncertainty         setup 3% of the period, hold 50 ps
Core clock          insertion at most 3.5 ns from the pad, skew at most 0.6 ns
Bank read latency   at most 6 ``clk_core`` cycles from address issue to link FIFO
Throughput          any two links sustain 60 containers a second
Size                about 32,000 cells and eight 512x64 SRAM macros
Supply              static IR drop at most 3% per rail, DC electromigration in LEF
Layers              signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
==================  ==============================================================

Units
=====

==========================  ===================  ============  ====================================================
Instance                    Module               Clock         Job
==========================  ===================  ============  ====================================================
``u_core``                  ``vtx_core``         all           everything inside the pad ring
``u_clock_ctl``             ``vtx_clock_ctl``    all           test clock multiplexers of ``clk_pix`` and ``clk_link``
``u_reset_ctl``             ``vtx_reset_ctl``    all           reset synchronizers, part reset combination
``u_pix_capture``           ``vtx_pix_capture``  pix           capture, packing into 64-bit words, run tags
``u_pix_fifo``              ``vtx_async_fifo``   pix to core   16 entries of 68 bits
``u_writer``                ``vtx_writer``       core          line and container numbering, bank writes
``u_cfg``                   ``vtx_cfg``          core          packet parser, registers, part reset pulses
``u_status``                ``vtx_status``       core          counters, FLAGS, ``irq``, snapshot (bank 8)
``u_sched``                 ``vtx_sched``        core          bank table, credits, timeouts, descriptors
``u_bank0`` to ``u_bank7``  ``vtx_bank``         core          owner register, SRAM, output register
``u_xbar``                  ``vtx_xbar``         none          nine-to-one read select per lane
``u_lane0`` to ``u_lane3``  ``vtx_lane``         core, link    framer, CRC-32, link FIFO, gearbox, credit input
``u_link_out``              ``vtx_link_out``     link          36 output registers, scan output multiplexers
==========================  ===================  ============  ====================================================

SRAMs, clock gates, clock multiplexers, synchronizers and the clock inverter
are used only through the wrappers ``vtx_sram``, ``vtx_clock_gate``,
``vtx_clock_mux``, ``vtx_sync``, ``vtx_reset_sync`` and ``vtx_clock_inv``.
The SRAM is ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, pins on
one long edge) with ``A_DLY`` tied high, the bit mask tied to all ones and
the BIST port tied inactive. A line of 384 words leaves words 384 to 511 of
each bank unused.

Data path
=========

Pixel path
----------

The capture registers ``pix_rgb``, ``pix_de`` and ``pix_vsync`` on
``clk_pix``. A run of ``pix_de`` high while ``pix_vsync`` is low is a line,
and a run while ``pix_vsync`` is high is a configuration packet. Eight
pixels make three 64-bit words, and each run ends with one end-of-run entry.
The packer writes at most 0.375 words per pixel clock inside a line and one
entry per pixel clock inside a configuration run.

The pixel FIFO is 16 entries deep. The writer pops every entry at once, one
per ``clk_core`` cycle, which is 1.77 times the pixel clock. An entry stays
counted as used for the write, two ``clk_core`` edges of pointer
synchronization, the pop, and two ``clk_pix`` edges back, about 90 ns or six
pixel clocks. At most about six entries are therefore ever seen as used,
and the FIFO overflows only if ``clk_core`` slows or stops, which is also
the only way a testbench can reach it. Overflow is still handled, because a
lost end-of-run entry would merge two lines. The capture keeps up to three
end-of-run entries waiting for room, and a fourth would be lost, which
cannot happen while the core pops every cycle.

Writer and line store
---------------------

At the first word of a line the writer takes the lowest-numbered free bank.
It never stalls. A line without a free bank, or numbered 768 or higher, is
dropped and counted. Words past the 384th are dropped and the line is
flagged long. The word count is stored with the line, and the framer sends
zero words past it, so a short line costs no writer cycles. The write bus is
broadcast to all eight banks and only one write enable rises. A bank writes
whenever its enable is high, whatever its owner, and an assertion checks
that the writer and a lane never use one bank in the same cycle.

Each bank is free, writing, ready or issued. A bank belongs to the writer
while it is written, and to one lane from its issue until it is freed or
reissued, so ``bank_owner_valid`` is exactly the issued state. It returns to
free when every frame of its line is credited, or when the line is dropped.
The status snapshot behaves as a ninth bank with the same states, so the
ancillary frame is held, credited and reissued like a line.

Read pipeline
-------------

A lane issues one read per cycle while its link FIFO has room for every word
already in flight. Edges count from the one that launches the address.

====  ==========================================  ==============================
Edge  Register                                    Place
====  ==========================================  ==============================
0     ``rd_en``, ``rd_addr``                      lane output
1     SRAM samples through the owner multiplexer  bank
2     bank output register                        channel beside the SRAM pins
3     ``rd_data`` input register                  lane input
4     framer register (CRC-32 update)             lane
5     link FIFO write                             lane
====  ==========================================  ==============================

That is five cycles against the limit of six, and the sixth is kept for a
crossbar register if placement needs one. The status snapshot, read as
bank 8, has its address register at edge 1 and its data register at edge 2
in ``vtx_status``, the same timing as an SRAM bank. The pipeline never
stalls. The first read waits behind the three header words, which take the
same pipeline, and so comes well after the bank's owner register has
loaded (one cycle after the scheduler's table).

The SRAM's clock-to-output is 6.3 to 6.7 ns at the slow corner. Of the
8.695 ns period, 0.26 ns is uncertainty and about 0.15 ns the register's
setup, so about 1.5 ns is left for the wire to the bank output register and
for clock skew. The bank output register is therefore placed at the SRAM
pins, and the SRAM clock pin may lead that register by up to 0.3 ns.

Framer and link output
----------------------

A video frame is SOF (4 bytes), a 24-byte header, 192 payload words, the
CRC-32 (4 bytes) and EOF (4 bytes), 1,572 bytes in all. The header is built
whole by the scheduler and passed in the descriptor, so the lane only places
it. The descriptor is held in one clock-gated register, the read address
is preloaded to ``desc_base`` - 1, and the word and fill counts count down.
The CRC is updated over 64 bits per cycle and written in the low half of
a word of its own, which the gearbox sends as four bytes before the EOF.

The gearbox sends one byte per ``clk_link`` cycle, least significant byte
first. It tracks the 8b/10b running disparity of every byte sent and
chooses the EOF form from it, so that the link returns to negative
disparity after every frame. The tracker is cleared only by the chip reset.

Line cost and throughput
------------------------

The link needs at least six idle ordered sets between frames, so one frame
costs 1,572 + 24 = 1,596 link cycles and one line 3,192 cycles, or 31.9 us.
One link carries 31,328 lines a second, and two links 62,656, which is
81.6 containers a second against the 60 required.

The source sends 46,080 lines a second on average. Inside the active part
of a frame the XGA line period is 1,344 pixel clocks (20.7 us), or 48,363
lines a second, and two links still exceed that by 30%. Lines therefore do
not pile up in the banks during the active part, and the eight banks only
cover credit latency and a link failure.

Link FIFO
---------

The link FIFO uses Gray pointers, and a depth that is not a power of two
wraps with a multi-bit pointer change, so the depth is 4, 8 or 16. The
gearbox takes one word every 8 link cycles (80 ns). After a pop, the refill takes about three
``clk_core`` cycles to see the free entry, six to read and frame the word,
and three ``clk_link`` cycles to make it visible, about 110 ns in all. Four
entries hold 240 ns beyond the word being sent, so 4, 8 and 16 all keep a
frame running. The depth is chosen after first synthesis as the one that
brings the chip nearest 32,000 cells. One entry costs about 150 cells per
lane.

The header words enter the FIFO through the read pipeline, and the first
payload word follows header word 0 by three cycles (26 ns), while the
gearbox still has 280 ns of SOF and header to send. Between frames the lane
is idle from the cycle its CRC word enters the FIFO, and the words still
queued cover the next issue, so the line cost above holds at every depth.

Link scheduling
===============

The unit of credit is a frame, and the unit of striping and reissue is a
line. The interface specification gives credits, the timeout and the quiet
period as seen at the ports, and the outcome of every event that can meet
another. The rules below are the scheduler's side.

- Lines issue in write order, round-robin over the links that are up, have
  no line in progress, have an idle lane and hold at least one credit. A
  reissued line keeps its place in the write order, so reissued lines go
  ahead of new lines, oldest first.
- Both frames of a line go to the same link, one after the other, and each
  needs its own credit.
- Issuing a frame takes one of the link's credits and adds the frame to the
  end of the link's ordered list of uncredited frames. A credit retires the
  oldest frame of the list, and a bank is freed when the last frame of its
  line is retired.
- When a link times out, ``abort_req`` rises only if its lane holds a
  descriptor. Every other line with a frame in the list, and a line in
  progress whose lane is idle, returns to ready at once with its reissue
  count raised. The lane's own line follows at ``abort_ack``.
- A lane reset also takes the link down, without an abort. Every line
  issued to the link, the lane's own included, returns to ready at the
  reset event, when the lane is already in reset.
- A down link returns only through ``RESTART`` or a datapath or chip
  reset. Any ``RESTART`` of a lane during its reset pulse makes the link
  quiet when the pulse ends, and otherwise the link stays down. A ``RESET`` or ``RESTART`` of a link that
  is not up takes it through the same path without a link-down event.
  ``link_lr`` is a register that follows the link's quiet state one cycle
  later. The datapath reset clears it, so it is low through a datapath
  reset and rises one cycle after that reset ends.
- The ancillary frame is held until credited and reissued like a line. If
  the snapshot is still held when a container starts, that container's
  snapshot is skipped and FLAGS bit 6 is set.

The timeout must exceed two frame times (31.9 us), so ``TIMEOUT`` should be
at least 4 (35.6 us). The reset value 16 gives 142 us.

Scheduler event order
---------------------

The table changes on one event per cycle, in the fixed order credit return,
timeout or lane reset, abort acknowledge, issue. Within one kind the lowest
link number goes first, and any pending credit, down or acknowledge event
stalls the issue for that cycle. Credit edges wait in per-link counters that
saturate at 7 without a flag, so credits on several links in one cycle are
not lost. Writer updates (allocation, completion, drop and the snapshot)
touch only free and writing banks and are applied in the same cycle.

The rules below settle what the fixed order leaves open. They bind the
scheduler and its testbench, and each names the testbench run whose stimulus
reaches it.

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Rule
     - Testbench run
   * - Frame 1 of a line in progress goes ahead of a new line. New lines
       rotate over the links from the one after the link that took the
       last new line (reissued lines and the ancillary frame included), and
       from link 0 after a chip or datapath reset. Frame 1 does not move the
       rotation.
     - ``+test=workload``
   * - An issue is decided from the registered table in cycle t. The table,
       the link's list and credits and the owner outputs change at edge
       t+1, and ``desc_valid`` with the whole descriptor is registered at
       edge t+2.
     - every run, through the owner and list assertions
   * - ``abort_req`` is held low in any cycle that ``desc_valid`` is high
       for the same lane, so the lane sees a descriptor before an abort. A
       descriptor whose link goes down in the cycle it would leave the issue
       stage is dropped.
     - ``+test=link_down``, the link taken down in each of nine cycles
       around an issue (Murphi counterexample 2)
   * - No line is issued to a link whose ``part_lane`` is high or whose
       reset request is pending, and a descriptor already in the issue
       stage for it is dropped. The reset event reissues the line, awaits
       no ``abort_ack`` and drops ``abort_req``.
     - ``+test=resets_lanes``, a RESTART in half-cycle steps over nine
       cycles around an issue (Murphi counterexample 3)
   * - An ``abort_ack`` that no abort waits for, such as a repeated one or
       one after a lane reset took the line, is ignored.
     - not covered yet, belongs in ``+test=link_down``
   * - The snapshot is taken (``snap_take``, one cycle after ``anc_req``)
       only if bank 8 is free in the registered table, so an ``anc_req`` in
       the cycle bank 8 is freed counts as skipped. The snapshot becomes
       ready with the next ``wr_done``, carries that line's container count
       and sits just ahead of that line. If the container's first line is
       dropped, it waits for the next line written.
     - ``+test=ancillary``
   * - ``ev_reissue`` is the binary number of lines put back to ready in the
       cycle (0 to 4). ``ev_link_down`` pulses when an up link goes down for
       any cause, and ``ev_credit_error`` for a credit taken with an empty
       list. ``snap_take`` and every ``ev_*`` output are registered one
       cycle after the table change.
     - ``+test=link_down``

Two weaknesses are accepted. Priority is fixed, so credit edges on
low-numbered links can hold back every other table event, which the credit
pin rate bounds to a few cycles. Credits are trusted once a link is up, so a
receiver that returns a credit for a frame it never received can free a bank
while a lane still reads it, and only an assertion catches that.

Protocol model
--------------

We model-checked the credit, timeout and reissue protocol with Rumur before
the scheduler's RTL was written. ``make model`` runs both models. It needs
the Debian package ``rumur`` and fails if it is missing or if either model
reports an error.

- The link model (``model/murphi/vtx_links.m``) works at message level.
  Each rule is one message between the scheduler, the lanes, the link wires
  and the receivers: descriptors, ``sent``, ``abort_req`` and
  ``abort_ack``, frames, EOFa and LR on the wire, credits, lane resets,
  restarts and a datapath reset. A receiver holds every frame and every
  EOFa until it returns the credit, and drops its buffers and owed credits
  on LR.
- The pipeline model (``model/murphi/vtx_sched_pipe.m``) works at cycle
  level, one rule firing per ``clk_core`` edge. Its scheduler copies the
  RTL registers (bank table, age matrix, uncredited lists, credit and
  credit edge counters, timeout flag, reset request, abort handshake, issue
  and descriptor stages). Cycle models of the lanes, the writer, the
  receivers and the configuration pulses surround it, and every input
  combination they allow is tried in every cycle, including credit edges
  on both links and a credit edge in the cycle a timeout expires.

Both models check, where it applies, that:

- a lane reads only a bank it owns, through the owner register it sees, and
  never one the writer is writing
- the frame a lane sends carries the line written in that bank
- a bank is freed only when its last frame is credited, and both frames
  were received by then
- lines issue in write order with reissued lines ahead of new lines, and
  the age matrix agrees with the write order
- credits plus listed frames equal the window while a link is up, no
  receiver buffer overflows, and no credit finds an empty list
- ``abort_req`` is never high with ``desc_valid`` for the same lane
- there is no deadlock

The link model flags any state without a move that is neither drained (all
lines credited) nor finally down (every link down with no restart left).
The pipeline model always has an edge to take, so for deadlock it checks
instead that every issued bank is in a list or with its lane, every busy
link has its frame on the way, every abort is acknowledged or overtaken by
a lane reset, and every lane reset is taken.

Both models have two links, three SRAM banks and the snapshot bank, a window
of two credits and lines of two frames. Round robin over two links with a
window of two is the smallest size in which lines collide.

.. list-table::
   :header-rows: 1
   :widths: 18 10 40 16 16

   * - Model
     - Line ids
     - Faults
     - States
     - Run time
   * - link
     - 2
     - timeouts, 1 restart, 1 lane reset, 1 datapath reset, 1 ancillary
       request
     - 5,543,887
     - 54 s
   * - pipeline
     - 2
     - timeouts, 1 restart
     - 626,560
     - 59 s

The verifiers run on 4 threads, and ``make model`` takes 2 min 23 s with
compilation. With three line ids the link model has 54.5 million states and
takes 8.5 to 10 minutes. The pipeline model took over five minutes with
three ids, a datapath reset or a lane reset of its own, so it has none of
these. The models leave out:

- four links, nine banks, four credits and 768-line containers
- header fields, word counts, timer values and the byte stream, so the
  timeout and the quiet time are nondeterministic events
- the length of the quiet time, which is abstracted as "the receiver has
  taken the latest LR and no credit is in flight"
- in the link model, credit latency (a credit reaches the scheduler at
  once) and overlap of frames in a lane (a frame starts only after the
  previous one has left the link FIFO)
- in the pipeline model, a datapath reset and a lane reset of its own (a
  restart takes the same scheduler path), and more than one lane ending a
  frame or an abort in one cycle
- fairness, since Rumur's liveness pass on the pipeline model was stopped
  with 1.7 million states still to prove

The models rest on three timing facts of the lane and the receiver, and the
chip-level testbench should check them:

- A lane's ``sent`` for a frame comes before any ``abort_ack`` from it, and
  the scheduler takes ``sent`` in its own cycle, a frame time before a
  credit for that frame can return.
- The scheduler takes a lane reset within a few cycles, long before the
  EOFa it causes can come back as a credit, which would otherwise free the
  bank of a line that never arrived.
- LR is sent through the whole quiet time, so the receiver reconciles
  against the latest LR.

The models found three faults in the scheduler's design, each fixed before
the RTL was written.

#. Stale ``abort_req`` across a lane reset (link model). Link 1 timed out
   with a frame in lane 1, and a ``RESTART`` of link 1 came before
   ``abort_ack``. The reset released the bank but left ``abort_req`` high,
   and after the pulse lane 1 acknowledged an abort that nothing waited
   for. This led to the rule that a lane reset drops ``abort_req`` and
   that an unexpected ``abort_ack`` is ignored.
#. Abort ahead of a descriptor (link model without the guard). A line was
   issued to link 1, which timed out at once. Lane 1 saw ``abort_req``
   while still idle and acknowledged it, the bank was reissued to link 0,
   and lane 1 then took the old descriptor and read a bank owned by
   lane 0. This led to the guard that holds ``abort_req`` low beside
   ``desc_valid``.
#. Descriptor after a short lane reset (pipeline model). Frame 1 of a line
   was issued to link 0 in the first cycle of a ``RESTART`` pulse, credit
   edges on link 1 held the reset event back, and the pulse (one cycle in
   the model) ended before the scheduler took it. The descriptor then left
   the issue stage, and lane 0 read a bank that the reset event had just
   put back to ready. This led to the rule that blocks an issue from the
   first cycle of ``part_lane``.

Clocks, modes and resets
========================

==================  ===================================  ==========  ======================================================
Clock               Source                               Period      Domain
==================  ===================================  ==========  ======================================================
``clk_core``        pad, south-west corner               8.695 ns    line store, writer, scheduler, framers, configuration
``clk_pix``         pad, forwarded with the pixel bus    15.384 ns   capture and the pixel FIFO storage
``clk_link``        pad, board reference                 10.0 ns     link FIFO read side, gearbox, output registers
``clk_link_fwd``    output ``link_clk_fwd``              10.0 ns     ``clk_link`` inverted, reference of the link outputs
==================  ===================================  ==========  ======================================================

Every crossing is an asynchronous FIFO with Gray pointers, a two-flop
``vtx_sync``, or a ``vtx_reset_sync``. Crossings are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and
``set_false_path -hold``. There are no clock groups. Each FIFO keeps its
storage in the write domain, and the link FIFO's storage reaches the gearbox
through the combinational read multiplexer, bounded like the pointers. Each
pointer crosses through two flops of the FIFO's own, reset with the
receiving side, so a side leaving reset sees the other pointer at zero. An
assertion at the register that launches each Gray pointer checks that it
changes by at most one bit per edge, because a slow destination can see two
steps in one edge.

Modes
-----

``func`` runs the three clocks from their pads. ``shift`` is scan shift at
25 MHz with ``test_mode`` and ``scan_en`` high. The two test multiplexers
then feed ``clk_core`` into the pixel and link domains, every clock gate is
forced open, and every reset synchronizer output follows ``rst_n``. Inside
the lane, ``test_mode`` masks ``rst_part_n`` at the request register
``part_request`` and ahead of the framer's reset synchronizer (reset input
``rst_n & ((rst_part_n & ~part_request & ~flush_core) | test_mode)``),
because these terms come from scan flops and would otherwise reset the
synchronizer's own flops while a chain shifts. The top's datapath and pixel
part-reset requests are masked the same way ahead of their synchronizers.

The multiplexers select ``clk_core`` only when ``test_mode`` and
``scan_en`` are both high. For capture, ``scan_en`` falls with the clocks
stopped, each domain is back on its own pad, and the tester pulses one
clock pad per capture. Every capture path is then a ``func`` path, so
capture is not a separate sign-off mode.

Resets
------

``rst_n`` is asynchronous and active low. Each domain has its own
``vtx_reset_sync`` (asynchronous assertion, release after two edges of its
own clock). The configuration can also reset one part while the rest runs.
Each part reset is a self-clearing pulse from a register in ``vtx_cfg``. A
part reset covers both sides of every FIFO inside it, because a Gray pointer
reset on one side only makes the other side read stale entries. Each side of
the pixel FIFO has its own reset synchronizer. A lane reset leaves the link
FIFO's pointers and words alone, and the gearbox empties it instead.

No clock domain is reset alone. The pixel domain is reset only with the
pixel path, which also resets the pixel FIFO's read side in the core
domain. The link domain has no reset of its own besides the chip reset, and
a lane reset acts on its link side synchronously, as described below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Resets
     - Keeps
   * - chip (``rst_n``)
     - everything
     -
   * - datapath
     - pixel path, writer, bank owner and output registers, scheduler,
       counters, FLAGS and snapshot, packet parser, every lane as a lane
       reset
     - configuration registers, part reset pulses, each lane's byte output,
       byte phase, running disparity and idle state, the top's link output
       registers
   * - pixel path
     - capture, packer, both sides of the pixel FIFO (the read side leaves
       reset two ``clk_core`` cycles after the pulse)
     - the writer, which frees a partly written bank and waits for the next
       line start
   * - lane n
     - framer, asynchronously and until the gearbox has emptied the link
       FIFO
     - link FIFO pointers and words, byte output register, byte phase
       counter, running disparity and idle generator

A low ``rst_part_n`` sets the lane's request register ``part_request``,
which holds until the link side answers, so a pulse of two ``clk_core``
cycles is enough. The request reaches the link side through a ``vtx_sync``.
The gearbox then finishes its four-byte unit, sends EOFa if it was inside a
frame, and empties the link FIFO one entry per cycle. It sends IDLE sets
until the request has ended and the FIFO is empty, even while ``link_lr`` is
high. The flush state returns to ``clk_core`` through a second ``vtx_sync``.
The framer stays in reset from the fall of ``rst_part_n`` until the flush has
ended, and takes a descriptor again no later than the ninth ``clk_core``
edge after ``rst_part_n`` rises or the 23rd edge after it falls (the 32nd at
``LINK_FIFO_DEPTH`` 16), whichever comes later. The link output therefore stays a legal byte stream
and changes only on ``clk_link``. A ``RESTART`` pulses the same lane reset,
and the link is quiet after it.

Timing budgets
==============

Core clock
----------

Insertion is at most 3.5 ns from the ``clk_core`` pad to any ``clk_core``
register, flat across both levels. The lane keeps 1.0 ns for its root, its
clock gates and a leaf level under the fanout limit of 8, which takes about
0.95 ns at the slow corner. The pad and the top tree to the lane clock pins
keep 2.5 ns. Skew is at most 0.6 ns over the whole chip.

Link outputs
------------

The serializer needs 2.0 ns setup and 1.0 ns hold against the forwarded
clock, and the board adds 0.4 ns of skew each way. The forwarded clock is
``clk_link`` inverted, so it samples 5 ns after the data launches. Data may
therefore arrive up to 5.0 - 2.4 = 2.6 ns later than the forwarded clock's
own path, and must not change before 5.0 + 1.4 = 6.4 ns, which leaves
10.0 - 6.4 = 3.6 ns for an early change.

This window holds only with matched paths. The 36 output registers sit
beside their pads on one leaf level of the ``clk_link`` tree, and
``link_clk_fwd`` comes from an inverter (``u_link_fwd``) beside its pad on
that same level,
so the tree's insertion cancels. What remains is the register's
clock-to-output, the ``test_mode`` multiplexer, the route difference and
the pads' rise and fall mismatch, about 1 ns at the slow corner against
2.6 ns.

The outputs use ``sg13g2_IOPadOut30mA``. Its Liberty ``max_capacitance`` on
the pad pin is 2.63 pF at the slow corner, 4.53 pF typical and 9.69 pF fast,
all below the 10 pF board load, but its delay and transition tables reach
30 pF, so the figures at 10 pF are read from the tables and not
extrapolated. At 10 pF and the slow corner the pad takes 4.15 ns to a rising
and 3.91 ns to a falling output, and the output edge itself takes 2.44 ns
rising and 2.54 ns falling (from the kit's slow Liberty with a 0.2 ns input
edge). chip_r28's sign-off timing gives the same 2.44 ns rising edge at
the ``link_data[0]`` and ``link_clk_fwd`` pads. The window still holds because the forwarded clock leaves through
the same pad cell into the same load, so the pad's delay and its slow edge
appear on both sides of the serializer's check. What is left is the
mismatch between a data edge and the clock's rising edge, 0.24 ns at the
slow corner and 0.40 ns at the fast corner, inside the rise and fall
allowance above. The 10 pF load is set on every output in the SDC, and
sign-off times the outputs against ``clk_link_fwd`` with it.

Pixel input
-----------

The pixel bus is valid from 3.0 ns before to 2.0 ns after ``clk_pix`` at
the pins. Clock and data enter through the same pad cell, so the margin is
set by what follows the pads. The ``clk_pix`` insertion after its pad may
exceed the data route by at most 2.0 ns less the register's hold time, and
the data route may exceed the clock insertion by at most 3.0 ns less its
setup time. The capture registers therefore sit under the north pads on a
short ``clk_pix`` tree.

Supply
------

The limit of 3% per rail (36 mV at 1.2 V) is shared out because the drops
of the two levels add at a lane cell. The top keeps 2.0% (24 mV) from the
pads to the lane's supply pins, and the lane keeps 1.0% (12 mV) from its
pins to its cells.

Test
====

The design uses full scan. Scan flops replace every flop after floorplan,
and chains are stitched by location after global placement. Spare flops
are on no chain until a fix uses them (section Spare cells). A chain never
mixes clock domains and holds at most 400 flops, so one pattern shifts in
16 us at 25 MHz. There are 27 chains, which allows up to 10,800 flops.

===============  =========================  ==================  ========================
Chain            Flops of                   Scan input          Scan output
===============  =========================  ==================  ========================
4n to 4n+2       lane n, its ``clk_core``   ``pix_rgb[i]``      ``link_data[i]``
                 chains 0 to 2
3                lanes 0 to 3 in series,    ``pix_rgb[3]``      ``link_data[3]``
                 their ``clk_link`` chains
7, 11, 15        top                        ``pix_rgb[i]``      ``link_data[i]``
16 to 23         top                        ``pix_rgb[i]``      ``link_data[i]``
24               top                        ``pix_de``          ``link_data[24]``
25               top                        ``pix_hsync``       ``link_data[25]``
26               top                        ``pix_vsync``       ``link_data[26]``
===============  =========================  ==================  ========================

The lanes' ``clk_link`` chains hold 46 flops each, so the four run in series
as one chain of 184 flops. That leaves 14 chains for the top's 2,500
``clk_core``, 1,208 ``clk_pix`` and 38 ``clk_link`` flops, which need 12
(counts of the stitching step on lane_r23 and chip_r27).

The lane declares its four chains in RTL, ties ``scan_out`` to zero, and
the flow stitches them inside the partition. ``link_data[31:27]`` and
``link_k`` show their output registers in test mode too.

Clock gates are ``sg13g2_slgcp_1`` behind ``vtx_clock_gate``, with the test
enable on ``scan_en``. They gate each FIFO entry, the bank output registers
and the status snapshot. In capture the gates work from their functional
enables, so the enable logic is tested.

Floorplan
=========

Die and pad ring
----------------

The die is square and set by the pad ring. A pad slot is 80 um wide, and the
ring is 320 um deep on each side (180 um I/O cell, 70 um bond pad, 70 um to
the seal ring). The kit's supply pads need an I/O filler on each side, so
no side is filled to its last slot.

The link group (42 pads and two I/O supply pairs, 46 pads) takes the east
edge and the east half of the south edge, one and a half sides of S slots.
With at least one slot kept free on the east edge, 1.5 x S must be at least
47, so S = 32 slots a side. The die is 32 x 80 + 2 x 320 = 3,200 um.

The area inside the pad ring is 2,560 um square, and the core is 2,480 um
square (6.15 mm2) after a 40 um margin for the core ring. It holds 1.20 mm2 of SRAM (8 x 784.48 x
191.34 um) and about 0.76 mm2 of cells (32,000 cells at about 24 um2, an
estimate). At the 52% starting utilization the core would need about
3.8 mm2, or 1,940 um square, and the die about 2,650 um. The pad ring
therefore sets the outline, and the core will be about 32% used.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Side
     - Pads
     - Slots used
   * - north
     - ``pix_rgb[23:0]``, one core pair, one I/O pair
     - 28 of 32
   * - west
     - ``clk_pix``, ``pix_de``, ``pix_hsync`` and ``pix_vsync`` at the north
       end, ``rst_n``, ``test_mode``, ``scan_en`` and ``irq`` in the south
       half, one core pair, one I/O pair
     - 12 of 32
   * - south, west half
     - ``clk_core`` in the first slot, two core pairs
     - 5 of 16
   * - south, east half, and east
     - 42 link pads, two I/O pairs
     - 46 of 48

There are 75 signal pads and 16 supply pads. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, since the board load
is 10 pF.

Core
----

The blocks follow the data flow and keep every ``clk_core`` load within
about 3 mm of wire from the ``clk_core`` pad.

- The macro field is two columns of four banks in the south-west and centre
  of the core, 2 x 784.5 um wide plus a 100 um spine between the columns.
  Rows are paired with their pin edges facing a shared horizontal channel
  (upper row R0, lower row MX), and the bank wrappers sit in those channels.
  The 40 um gap between the pin-less edges of the two pairs of a column is
  open only at its ends and holds no cell.
- The spine carries the clock trunk and the crossbar.
- The four lanes form a 2x2 cluster in the south-east quadrant, between the
  field and the link pads. Lanes route Metal1 to Metal5, so top nets go
  around them.
- The scheduler, crossbar, configuration and status sit between the field
  and the lanes.
- The pixel capture sits under the north pads. The pixel FIFO storage sits
  beside the writer at the north edge of the field, so that the long wires
  are on the 65 MHz side.
- The north-east of the core holds decap and the output routes of the links
  whose pads lie north of the lanes.

The SRAM rows block Metal1 to Metal4, and Metal5 runs east to west in this
kit, so no north-south route can cross a bank. Every north-south clock
branch and bus goes through the spine or beside the field, and Metal5
carries east-west routes over the rows.

Clock trees
-----------

The ``clk_core`` tree starts from a placed trunk on Metal5 from the pad
along the south channel, with branches up the spine and into the lane
cluster. The ``clk_link`` tree has two parts, the lane cluster and one leaf
level along the link pads for the output registers and the forwarded clock
inverter. The ``clk_pix`` tree covers the capture under the north pads and
the pixel FIFO storage.

Inside the lane the ``clk_core`` tree is placed by script before the tree
builder runs, because the builder splits a gated net in halves until eight
registers remain and gave each 67-register FIFO entry four levels below
its gate. The placed tree has a leaf buffer per eight registers, a middle
stage per eight leaves and a buffer beside each clock gate. The gates take
the clock from the pin through one stage, and the descriptor gate, whose
tree is one level deeper, takes it straight from the pin. The ungated
registers get the same levels under two root stages that stand for the
gate. Each lane clock pin has a trunk stage of its own at the top.

Power grid
----------

The grid has Metal1 followpins, TopMetal1 vertical straps and TopMetal2
horizontal straps, fed by a core ring from the four ``VDD``/``VSS`` pad
pairs. The ring's two loops are 15 um wide, with ``VDD`` outside, and
stand 5 um apart, the inner loop 2 um off the core: on TopMetal2 a line
wider than 5 um keeps 5 um from any line beside it over a run of more
than 50 um (the kit's recommended rule TM2.bR), and the inner loop keeps
5.3 um from the last TopMetal2 strap at the top. SRAM supply pins on Metal4 are joined through Metal5 to the grid.
The lane has its supply pins on TopMetal1, and the top joins them from
TopMetal2.

Figures from synthesis and layout
=================================

The figures below rest on synthesis, placement and routing, and are taken
from the sign-off runs chip_r28 and lane_r23 and the own checks on them. Cell
counts leave buffers and ties aside, as the sign-off size check does.
Figures that rest on a typical-only or abstract SRAM model are marked as
estimates.

=============================================  ==============  ==========================
Figure                                         Plan            Measured
=============================================  ==============  ==========================
cells, top's own logic                         11,000          15,647
cells, one lane                                4,500           4,344
cells, whole chip                              about 32,000    33,023
``LINK_FIFO_DEPTH``                            4, 8 or 16      8
longest scan chain (flops)                     at most 400     358
core utilization                               about 32%       41.2%
``clk_core`` insertion, top and lane (ns)      2.5 and 1.0     2.68 flat, lane tree 0.85
``clk_core`` skew (ns)                         0.6             0.56
link output setup and hold margin (ns)         2.6 and 3.6     slack 1.78 and 2.46
static IR drop, top and lane                   2.0% and 1.0%   0.53% and 0.05%
sustained rate of two links (containers/s)     81.6            81.58
=============================================  ==============  ==========================

The top's own logic came out 42% above the plan and the lane 3.5% below it,
so the whole chip is 3% above the planned 32,000 cells. Core utilization follows from the cell area, since
the pad ring fixes the core.

Spare cells
===========

A fix after sign-off should need new metal and via layers only, so the
base of both levels holds groups of unused cells. The flow inserts them
after global placement, since the RTL is frozen, and places each group by
query of the placed registers of the unit that a fix is most likely to
touch. A group stands at the unit's register nearest to the middle of the
unit's registers, and the legalizer then spreads its cells over the free
sites within about 40 um.

Mix
---

The mix follows the kinds of fix that we expect:

- a register bit that synthesis removed or that the RTL lacks: a scan flop
  with reset (``sg13g2_sdfrbp_1``, with Q and Q_N), and a two-input
  multiplexer to hold it where its register stands behind a clock gate;
- a changed condition: NAND2, NOR2 and inverters, and AND-OR
  (``sg13g2_a21o_1``) and OR-AND-invert (``sg13g2_o21ai_1``) gates, each of
  which replaces two simple gates;
- a parity, compare or CRC term: XOR2;
- a weak or long net: a buffer (``sg13g2_buf_2``);
- a hold miss on a changed path: a delay cell (``sg13g2_dlygate4sd3_1``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 8 6 32

   * - Level
     - Group, beside
     - Clock
     - Cells
     - Flops
     - Mix beyond the flops (mux2, nand2, nor2, inv, a21o, o21ai, xor2, buf, delay)
   * - top
     - ``scheduler``, the scheduler's link units
     - ``clk_core``
     - 32
     - 3
     - 3, 4, 8, 6, 2, 2, 1, 2, 1
   * - top
     - ``status``, status and snapshot
     - ``clk_core``
     - 31
     - 4
     - 3, 3, 8, 5, 3, 1, 1, 1, 2
   * - top
     - ``configuration``, the configuration registers
     - ``clk_core``
     - 17
     - 3
     - 2, 2, 2, 2, 2, 1, 0, 1, 2
   * - top
     - ``writer``, ``pixel`` and ``link``: the writer, the pixel capture
       and the link output registers
     - ``clk_core``, ``clk_pix``, ``clk_link``
     - 24 each
     - 2
     - 3, 3, 3, 4, 2, 2, 1, 2, 2
   * - top
     - ``crossbar``, and ``bank01``, ``bank23``, ``bank45`` and ``bank67``
       among the read registers of each bank channel
     - ``clk_core``
     - 12 each
     - 1
     - 1, 2, 2, 2, 1, 1, 0, 1, 1
   * - lane
     - ``framer``, ``crc`` and ``fifo`` (the link FIFO's read side and the
       gearbox)
     - ``clk_core``, ``clk_core``, ``clk_link``
     - 18 each
     - 2
     - 2, 2, 2, 3, 1, 1, 2, 1, 2

The status and configuration groups together hold the cells of the
metal-only change (section Metal-only change of the Lingen-VTX late change
ECO) with two flops to spare. The change takes its link-up event from the
scheduler's group, which stands beside the links' ``up`` registers, and
that group holds those cells twice over, since about a third of the spare
outputs of a routed base are covered (see Connections). The CRC group has a second XOR2 because a
fix there is most likely a change of the polynomial terms.

The top holds 212 spare cells, about 1.0% of its 21,700 other cells, and
each lane 54, about 1.0% of its 5,600. Spares are not counted in the size
figure, which is taken from synthesis.

Places
------

- At the top the unit groups stand outside the bank channels, the 40 um
  gaps between bank pairs, the spine and the corridors between the lanes.
  The bank channel groups stand in the middle of their channel, among the
  read registers of its two banks, where a fix of a read path (bank 7's
  is the chip's worst) finds them within a few tens of microns.
- The scheduler's group stands beside the scheduler's link units, whose
  state (bring-up, take-down and their events) a scheduler fix most likely
  touches, about 800 um from the middle of all the scheduler's registers.
  It stands at least 150 um from the descriptor header registers. The late change adds its flops beside them and hangs them on
  the free slots of their clock leaves, so spare flops there would take
  those slots and push the late change's flops onto new leaves under
  farther parents.

Connections
-----------

Every spare input is tied, at most eight to each ``sg13g2_tielo``, and the
reset pins to an ``sg13g2_tiehi``. Every output is unloaded. The
combinational spares and the ties are marked dont_touch, so repair leaves
them alone. The flops are not, because the tree builder stops on a
dont_touch sink. Each spare flop's clock pin is on the ungated clock net of
its group's domain before the tree is built, so the tree balances it like
any register, and a fix that uses it adds no clock sink.

Spare flops are on no scan chain, since a chain would load their outputs
and give a fix a chain to keep. A fix that uses a spare flop links it into
the nearest chain of its domain by metal, moving its scan enable to
``scan_en`` and its scan input to the earlier flop of the chain, so that
full scan holds.

A fix moves the inputs of the spares that it uses, reset pins included,
from their ties to the nets of the logic, and moves the pins of the logic
that it changes to the spares' outputs. The tie cells stay, and no cell is
added, removed, moved or resized.

An unused output has no net, so the base's router may run other nets'
Metal2 over it, and a fix that holds every other net's wiring cannot reach
it. A fix therefore takes, in each group, only spares whose outputs keep a
free Via1 place. Where a flop's Q is covered and its Q_N is free, a spare
inverter of the group, or a NOR2, NAND2 or OR-AND-invert gate with its
inputs joined, gives Q. The new wiring stays on Metal2 and Metal3, so that
each changed net is whole, with its driver, once Metal3 is made, and no
long run charges a spare's gate alone.

Late change
===========

The late change puts the link-up mask and the line's reissue count into
every frame header, so that a receiver can order the copies of a line
without waiting for its own timeout. It comes after sign-off, and we make it
as an ECO on the signed-off database. The result is the chip
``vtx_chip_eco``. Its outline, pads, macro placement and power grid are
those of the frozen chip, and it meets the same limits. The frozen chip,
``vtx_chip``, keeps sending zero in the new byte.

The byte and every rule that a receiver or a testbench relies on are given
in the interface specification, section Header. How the change is placed
and checked is given in the Lingen-VTX late change ECO.

Registers
---------

The change stays in the scheduler at the top. The lane registers the whole
header from ``desc_header`` and does not change.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 42

   * - Register
     - Module
     - Bits
     - Function
   * - ``reissue_table``
     - ``vtx_sched``
     - 9 x 4
     - new, reissue count of banks 0 to 7 and of the snapshot (bank 8)
   * - ``desc_header[95:88]``
     - ``vtx_sched_desc``
     - 8
     - new, header byte 11, loaded with the rest of the descriptor
   * - ``owned``
     - ``vtx_bank``, ``vtx_status``
     - 1 each
     - existing owner register, now also an output

A bank's count is cleared while the bank is written, so a new line never
starts from the count of the line before it in that bank. The count goes
up by one, unless it is at 15, in a cycle in which the table shows the bank
ready and the bank's owner register still shows it owned. The owner
register is ``bank_owner_valid`` one cycle later, and ``bank_owner_valid``
is exactly the issued state, so that cycle is the first one after a return
to ready.

The raise lands one edge after the table change. A new issue of the line is
decided at the earliest in the first cycle in which the table shows it
ready. It enters the issue stage at the next edge, the one that raises the
count, and loads the header one edge later, so the header always carries
the raised count. Header byte 11 takes
the links' ``up`` registers and the count of the bank in the issue stage,
selected by the issue-stage register ``stage_select`` like the other line
fields and loaded on ``stage_valid``.

The raise is taken from registers so that the ECO finds every input of the
new logic by name in the signed-off netlist. The scheduler's ``reissue``
vector is combinational and keeps no name after synthesis. A new register
that copies ``bank_owner_valid`` would duplicate the owner register of the
bank on the same clock and reset, and a flat resynthesis would merge the
two, which breaks the register pairing of the equivalence check. We
therefore bring the existing owner registers out. Each ``vtx_bank`` and
``vtx_status``, whose copy serves the snapshot's read port as bank 8, gets
an output ``owned``, and ``vtx_core`` passes the nine to the scheduler as
``bank_owned``.

A synthesis of the patched RTL with the flow's settings adds 44 flops and
253 gates that feed only them. These 297 cells take about 4,790 um2 with
scan flops at the typical corner, which is 0.9% of the chip's 33,495 cells
and 1.0% of its cell area.

Protocol model
--------------

A patch of the ECO adds the count to the pipeline model. Each bank gets a
two-bit count held at 3, which is cleared
while the bank is written and raised one edge after the table from the
bank's owner register, as in the RTL. The descriptor stage takes the count
of its bank. The model checks, besides its other properties, that:

- the issue stage reads a count equal to the line's returns to ready, held
  at 3
- each copy of a line that a lane takes carries a higher count than the
  copy before, or 3 when the copy before carried 3
- both frames of one copy carry the same count

.. list-table::
   :header-rows: 1
   :widths: 30 10 28 16 16

   * - Model
     - Line ids
     - Faults
     - States
     - Run time
   * - pipeline, frozen
     - 2
     - timeouts, 1 restart
     - 626,560
     - 40 s
   * - pipeline with counts
     - 2
     - timeouts, 1 restart
     - 779,996
     - 54 s

Both runs were made in one session on the same machine, with 4 threads
each. No error is found, and the model with counts stays well under five
minutes, so it keeps the sizes and faults of the frozen model. With the
raise taken out, it fails on the rising count within a second. It leaves
out the link-up mask and counts above 3, and the link model does not
change.

Reference model for the ECO
---------------------------

The reference model is changed by a patch of its own. It fills byte 11
from the links that are up at its own issue and from the line's count of
returns to ready. Since it issues a ready line at once, its mask and count
can differ from the chip's in the same way as the link a line lands on. For
the ECO chip the bytes of a frame are therefore fixed by its container,
line, frame index, link, mask and count. In the crosscheck case every link
is up before the first issue and no line is reissued, so every reference
frame carries 0x0F in byte 11.

Reference model
===============

``model/vtx_model.py`` is the reference for everything the interface
specification defines at the frame level. It takes pixel runs, vsync,
configuration packets, resets and credit events, and gives each link's
frames as byte lists with the EOF chosen by running disparity. It is a
transaction model. It issues a ready line at once, so the link a line lands
on and the counters that depend on timing (frames sent, lines reissued) can
differ from the chip, while the bytes of a frame for a given container,
line, frame index and link never do. ``python3 model/vtx_model.py
crosscheck`` writes the frame file used by the testbench, and
``python3 model/vtx_model.py selftest`` checks the model against known
values.
