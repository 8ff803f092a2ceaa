chip_r2: clock tree and global route of the chip
================================================

The placed chip of chip_r1 went on through the stock clock tree and
global routing. The first global route stopped in the pin access of the
ports::

    [ERROR DRT-0302] Unsupported multiple pins on bterm clk_core

Every port had two pins on TopMetal2, one from the bond pad and one from
``place_io_terminals`` at the pad cell's pin. The ring script no longer
calls ``place_io_terminals``; the bond pad alone is the port's pin, as in
the kit platform's own ring script.

The second attempt routed with one overflow on Metal5::

    Metal5   1532328   108664   7.09%   1 / 0 / 1
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion markers sat at x = 2,066 to 2,074 um, y = 1,404 to 1,461
um, in the 60 um channel between lane 3 and the lowest bank of the centre
column, where the buses from the scheduler and the crossbar turn east into
the lanes. Metal5 is the only horizontal layer over that corner of the
bank. The clearance between the lane cluster and the centre column went
from 60 to 120 um, and the next run routed with no overflow:

========  ===========  ===========
Layer     chip_r2 try  chip_r2
========  ===========  ===========
Metal2    16.5%        15.7%
Metal3    15.9%        14.5%
Metal4    9.9%         9.5%
Metal5    7.1%, 1 ov.  6.4%, 0
========  ===========  ===========

Timing at global route, slow corner, func constraints, clocks propagated
through the stock tree:

==================  ==========  ==========
Group               Setup (ns)  Hold (ns)
==================  ==========  ==========
``clk_core``        +0.31       +0.40
``clk_pix``         +1.35       +0.45
``clk_link``        +7.24       +0.58
link outputs        +1.81       +2.49
==================  ==========  ==========

The flow's own report, which also covers the asynchronous group and the
fast corner, reads a worst slack of -2.42 ns (TNS -77.63 ns, 38 setup
and 36 hold endpoints). Its worst path is a recovery check from the
datapath reset synchronizer ``u_reset_ctl/u_dp_sync`` to the scheduler's
descriptor registers. The stock tree puts 3.8 ns of insertion in front
of the writer's registers and 2.1 ns in front of the SRAM clock pins::

    Clock clk_core
       3.80 source latency u_core.u_writer.wr_data[40]$_DFF_PN0_/CLK ^
      -2.08 target latency u_core.u_bank5.u_sram.u_macro/A_CLK ^
       1.82 setup skew

Both numbers break the requirements' insertion cap of 3.5 ns and skew of
0.6 ns. The planned trunk from the ``clk_core`` pad along the south
channel and up the spine, and a reset release that reaches its 2,400
flops through a buffered tree of its own, are the next runs' work. Fast
corner hold was not examined here.
