=============================
Lingen-VTX integration notes
=============================

Lingen-VTX takes one 1024x768 video stream at 60 Hz on a 24-bit pixel bus
and sends it as ARINC 818 over four bonded links to external 8b/10b
serializers. The die is 3,200 um square with 91 pads in IHP SG13G2, and the
bond order, pad cells and coordinates are given in the pad list. There is no
register port. The chip is configured through packets on the pixel bus and
reports status in the ancillary frame of each container and on ``irq``.

Clocks
======

The chip has three input clocks, each on a pad of its own, and we time them
as asynchronous to each other. Every crossing goes through an asynchronous
FIFO with Gray pointers or a two-flop synchronizer, and is bounded by one
``clk_core`` period (8.695 ns) with no hold check. ``clk_pix`` and
``clk_link`` meet only through the core.

================  =========  =========  ===================================================
Clock             Frequency  Period     Source
================  =========  =========  ===================================================
``clk_core``      115 MHz    8.695 ns   board clock at bond 1, unrelated to the other two
``clk_pix``       65 MHz     15.384 ns  forwarded by the graphics processor with the pixel bus
``clk_link``      100 MHz    10.0 ns    board link reference, between links 1 and 2
``link_clk_fwd``  100 MHz    10.0 ns    output, ``clk_link`` inverted, to the serializers
================  =========  =========  ===================================================

Setup uncertainty is 3% of the period (0.261 ns, 0.462 ns and 0.30 ns), hold
uncertainty is 0.05 ns, and on-chip variation is timed as a 5% derate on
cells and nets. ``link_clk_fwd`` comes from an inverter beside its pad on
the same leaf level of the ``clk_link`` tree as the 36 link output
registers, and the constraints name its clock ``clk_link_fwd``. The
serializers sample on its rising edge, 5 ns after the data launches on the
rising edge of ``clk_link``.

Supplies and reset
==================

The core rail is 1.2 V nominal and is timed from 1.08 V to 1.32 V. The pad
ring is timed with the kit's I/O Liberty at 3.0 V, 3.3 V and 3.6 V for the
slow, typical and fast corners.

=========  =====================  =====  ===============  ======================
Rail       Pad cell               Pads   Bond positions   Sides
=========  =====================  =====  ===============  ======================
``VDD``    ``sg13g2_IOPadVdd``    4      2, 4, 67, 87     south (2), north, west
``VSS``    ``sg13g2_IOPadVss``    4      3, 5, 66, 86     south (2), north, west
``IOVDD``  ``sg13g2_IOPadIOVdd``  4      26, 40, 65, 85   east (2), north, west
``IOVSS``  ``sg13g2_IOPadIOVss``  4      27, 41, 64, 84   east (2), north, west
=========  =====================  =====  ===============  ======================

Static IR drop is held within 3% per rail over both levels. The sign-off run
of the frozen chip of release 1.1 (chip_r20) gives 144.09 mW at the
testbench's workload activity, of which 107.36 mW is in the pads. The README
gives the figures of the latest release, each with its run.

``rst_n`` is asynchronous and active low. It asserts every reset at once,
and each clock domain leaves reset on the second edge of its own clock after
``rst_n`` rises, so every clock must run for its domain to come out of
reset. The lanes' framers are the exception: the lane resets are still low
when a lane's own chip reset ends, so each lane first runs one lane-reset
handshake with its link side, and its framer leaves reset on the 14th to
16th ``clk_core`` edge after ``rst_n`` rises (RTL simulation at five phase
relations of ``clk_core`` and ``clk_link``).

=========================  ===================================================================
Output                     In the chip reset and after it
=========================  ===================================================================
``link_data``, ``link_k``  low while ``rst_n`` is low, then IDLE, then LR while the link is quiet
``link_clk_fwd``           follows ``clk_link``, since it comes from an inverter with no reset
``irq``                    low after the reset, since FLAGS is cleared and ``IRQ_MASK`` resets
                           to 0x00
=========================  ===================================================================

A link comes up with four credits once ``link_credit`` has been low for one
full timeout (142 us at the reset value of ``TIMEOUT``). Parts of the chip
can also be reset while the rest runs. Each bit of the ``RESET`` register
starts a self-clearing pulse of 64 ``clk_core`` cycles for the pixel path
(bit 0), the datapath (bit 1) or lane n (bit n + 2), and ``RESTART`` bit n
pulses lane n's reset and then brings link n back through the quiet period.
A lane reset ends a frame in progress with EOFa and then sends IDLE, so the
link output stays a legal byte stream. The effect of each reset at the pins
is given in the interface specification, section Resets at the ports, and
its scope in the specification, section Resets.

Configuration
=============

A configuration packet is a run of ``pix_de`` high while ``pix_vsync`` is
high, one entry per pixel, sent by the graphics processor during vertical
blanking. A good packet carries one to four register writes, which are
applied in order. A bad packet applies nothing and sets FLAGS bit 3. The
registers are reset only by the chip reset and cannot be read back, but
``TIMEOUT`` and ``USER`` appear in the snapshot of the ancillary frame.

============  ======================  ==========================================
Pixel         Bits                    Content
============  ======================  ==========================================
0             [23:16], [15:4], [3:0]  0xC3, zero, N (number of writes, 1 to 4)
1 to N        [23:16], [15:0]         register address, data
N + 1         [23:0]                  check = ~(pixel 0 ^ pixel 1 ^ ... ^ pixel N)
============  ======================  ==========================================

=====  ==============  =====  ================================================================
Addr   Register        Reset  Use
=====  ==============  =====  ================================================================
0x00   ``TIMEOUT``     16     link timeout and quiet time in units of 1024 ``clk_core`` cycles
0x01   ``USER``        0x00   user byte of every header
0x02   ``IRQ_MASK``    0x00   FLAGS bits that raise ``irq``
0x03   ``IRQ_CLEAR``          a 1 clears that FLAGS bit
0x04   ``RESET``              a 1 starts that part reset
0x05   ``RESTART``            a 1 restarts link n
=====  ==============  =====  ================================================================

For example, the packet 0xC30002, 0x000004, 0x0100A5, 0x3DFF5C sets
``TIMEOUT`` to 4 and ``USER`` to 0xA5. ``TIMEOUT`` should be at least 4,
since a shorter timeout can take a healthy link down. The complete rules are
in the interface specification, section Configuration.

Link outputs and the board
==========================

The chip was timed under the board assumptions below, which are set in the
functional constraints. The board must keep to them, above all the skew
between the link outputs and ``link_clk_fwd``, because the serializer window
holds only with matched paths.

=====================================  =============================================================
Item                                   Assumed in timing
=====================================  =============================================================
load on every output                   10 pF
output pad cell                        ``sg13g2_IOPadOut30mA``, ``link_clk_fwd`` and ``irq`` included
output edge at 10 pF, slow corner      2.44 ns rising, 2.54 ns falling
serializer at ``link_clk_fwd`` rise    2.0 ns setup, 1.0 ns hold
board skew to ``link_clk_fwd``         0.4 ns each way on ``link_data`` and ``link_k``
output delay to ``clk_link_fwd``       2.4 ns maximum, -1.4 ns minimum
pixel inputs to ``clk_pix``            valid 3.0 ns before to 2.0 ns after the rising edge at the
                                       pins (input delay 12.384 ns maximum, 2.0 ns minimum)
``link_credit``                        asynchronous, no input delay, at most 8.695 ns from the pin
                                       to its synchronizer, each level held at least 20 ns
``irq``                                ``clk_core`` level, at most 8.695 ns from its register, no hold
                                       relation to the host's clock
input drive                            ``sg13g2_buf_4`` on every input
=====================================  =============================================================

The Liberty ``max_capacitance`` of the 30 mA pad is below 10 pF at every
corner (2.63 pF slow, 9.69 pF fast), but its delay and transition tables
reach 30 pF, so the timing at 10 pF is read from the tables. The window
holds despite the slow edge, because ``link_clk_fwd`` leaves through the
same pad cell into the same load. The sign-off run of the frozen chip gives
a setup slack of 1.810 ns and a hold slack of 2.414 ns (slow) and 2.765 ns
(fast) at the serializer.

Each link's ten pads (``link_data[8n+7:8n]``, ``link_k[n]``,
``link_credit[n]``) are adjacent and in link order along the south and east
edges, with ``clk_link`` and ``link_clk_fwd`` between links 1 and 2. The
receiver must return one credit on a rising edge of ``link_credit[n]`` for
every frame it has freed, and must treat LR as a link reset. The rules are
in the interface specification, sections Credit input and Quiet period and
link reset.

Test mode and scan
==================

The design uses full scan with 27 chains. A chain holds one clock domain
and at most 400 flops, and the longest chain of the frozen chip holds 357.
Shift runs at 25 MHz from the ``clk_core`` pad for every domain.

========================================  ===================  ===============================================
Pins                                      Functional use       Test mode
========================================  ===================  ===============================================
``test_mode``                             tied low             high
``scan_en``                               tied low             high in shift, low in capture
``clk_core``                              core clock           shift clock of every domain
``pix_rgb[23:0]``                         pixel bus            scan inputs of chains 0 to 23
``pix_de``, ``pix_hsync``, ``pix_vsync``  pixel control        scan inputs of chains 24, 25 and 26
``link_data[26:0]``                       link bytes           scan outputs of chains 0 to 26
``link_data[31:27]``, ``link_k``          link bytes, K flags  their output registers, as in functional use
``rst_n``                                 chip reset           drives every reset directly, held inactive
                                                               while chains shift
========================================  ===================  ===============================================

``test_mode`` and ``scan_en`` must be tied low on the board for functional
use. With ``test_mode`` high, ``link_data[26:0]`` carry the chain outputs,
the part resets are masked and every reset follows ``rst_n`` directly. With
both high, ``clk_core`` also clocks the pixel and link domains. On a tester
the two pins change only with the clocks stopped. For capture, ``scan_en``
falls with the clocks stopped, each domain is back on its own pad, and one
clock pad is pulsed per capture. The shift constraints assume scan inputs
held 4 ns and valid 16 ns after the ``clk_core`` edge, and scan outputs
valid 16 ns before the next edge.

The late change
===============

The ECO chip, ``vtx_chip_eco``, differs from the frozen chip, ``vtx_chip``,
only in header byte 11 (frame byte 15) of every frame. The frozen chip sends
it as zero. The ECO chip sends the link-up mask in bits 3:0 and the line's
reissue count, held at 15, in bits 7:4, so that a receiver can order the
copies of a line without waiting for its own timeout. The CRC covers the
byte. The rules are given in the interface specification, section Header.

The pins, the pad list, the outline, the macro placement and the power grid
are those of the frozen chip, so one board takes either die. Inside, the ECO
chip has 44 new flops in the scheduler. They form one more scan chain in one
of the two spare chain positions of the top, so its test patterns differ
from those of the frozen chip. Its sign-off configuration holds the frozen
chip's limits unchanged. How the change is placed and checked is given in
the Lingen-VTX late change ECO note.

``vtx_chip_eco`` is the chip to integrate, because the receivers need byte
11 to order reissued lines. A receiver that ignores the byte works with
either chip. Note that the ECO views are written from a flow variant of the
chip, so their top cell is named ``vtx_chip`` as in the frozen views. The
two sets must not be loaded into one library.

Hand-off views
==============

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` (``vtx_lane``, ``vtx_chip`` and ``vtx_chip_eco``),
together with a ``MANIFEST.sha256`` of every view and the tool logs. The ECO
chip uses the chip's constraint files for both modes.

=======  ===================  ===================  =====================================================
View     File                 Corner or mode       Content
=======  ===================  ===================  =====================================================
GDS      ``LEVEL.gds``                             routed layout, at the chip levels with seal ring and fill
LEF      ``LEVEL.lef``                             abstract of the outline, pins and blockages
Liberty  ``LEVEL_slow.lib``   ``slow_1p08V_125C``  timing model
Liberty  ``LEVEL_typ.lib``    ``typ_1p20V_25C``    timing model
Liberty  ``LEVEL_fast.lib``   ``fast_1p32V_m40C``  timing model, with the SRAM's fast view at -55 C
Netlist  ``LEVEL.v``                               final netlist, at the chip levels with ``vtx_lane``
                                                   and the SRAM as cells
SPEF     ``LEVEL_slow.spef``  ``slow_1p08V_125C``  parasitics, capacitance x 1.12
SPEF     ``LEVEL_typ.spef``   ``typ_1p20V_25C``    parasitics, capacitance x 1.0
SPEF     ``LEVEL_fast.spef``  ``fast_1p32V_m40C``  parasitics, capacitance x 0.88
SDC      ``LEVEL_func.sdc``   ``func``             functional constraints
SDC      ``LEVEL_shift.sdc``  ``shift``            scan shift constraints at 25 MHz
=======  ===================  ===================  =====================================================

Every SPEF corner comes from the same OpenRCX extraction with the kit's
nominal rules. Coupling and ground capacitance are then scaled by 1.12 for
slow, 1.0 for typical and 0.88 for fast, with resistance unchanged, as
sign-off does with the same rules. The chip's SPEF covers the top's nets,
and each lane's nets are in the lane's SPEF.

The lane's LEF and Liberty are the flow's own abstract views, the ones the
chip was built and signed off with. The chip's LEF is an abstract of the
routed database with every occupied layer blocked whole. The chip's Liberty
is a timing model written from the functional SDC without its
``set_driving_cell`` lines, because the model would otherwise count the
driving cell into every arc. The lane's Liberty is written the same way,
from the lane's final constraints. There is no shift-mode Liberty, so scan
timing at the chip level needs the netlist, the SPEF and
``LEVEL_shift.sdc``.

The SDC files are written back by the timing tool after reading the
project's constraints, with every procedure call and variable resolved into
plain commands on design objects. They need none of the project's scripts.
