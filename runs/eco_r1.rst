chip_r17 and eco_r1: the string collapse signed off, and the first ECO sign-off
==================================================================================

chip_r17 is the frozen chip rebuilt with the routed-chip repair stage that
cuts strings of single-load repair buffers back (commit 74c49db), from
chip_r16's flow database in the working build folder. We signed off the
lane and the chip on it, then ran the ECO on its final database
(``make chip-eco``, commit a4e2a31's script) and signed that off. The
sign-off runs ran at ``-j 8``, the ECO flow at its four threads, one of them
beside the chip's sign-off.

.. code-block:: text

    SIGNOFF PASS vtx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL vtx_chip (not signed off): 30 passed; failed: record
            fail excepted_endpoints: 550, recorded as 552 (within 0.02)
    SIGNOFF PASS vtx_chip: 30 passed; not applicable: frozen, rebuilt, faults, record   (--record)
    SIGNOFF PASS vtx_chip_eco: 31 passed; not applicable: rebuilt, faults, record   (--record)

The chip's first run failed only the record check: the collapse removed
buffers and two exception endpoints with them. A second run with
``--record`` wrote the chip's and the ECO's figures to ``runs/signoff.csv``
(commit b8027d2).

.. list-table::
   :header-rows: 1

   * - Figure
     - chip_r16
     - chip_r17
     - eco_r1
   * - setup, func, slow
     - +0.221 ns
     - +0.214 ns
     - +0.215 ns
   * - hold, fast (worst mode)
     - +0.101 ns
     - +0.100 ns
     - +0.087 ns (shift)
   * - longest string of single-load buffers
     - 20
     - 5
     - not measured
   * - detoured nets (over 2.5 x pin box and 200 um)
     - 65
     - 62
     - not measured
   * - wire length
     - 3.010 m
     - 3.011 m
     - 3.081 m
   * - IR drop
     - 0.514%
     - 0.514%
     - 0.524%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20

The ECO's own checks passed, seven of seven. Its first run in this
session stopped in Tcl with "extra characters after close-quote" because
the script was edited while OpenROAD was still reading it. The second run
is eco_r1.

Mutant 94 of the ECO run, the saturation test of bank 5's reissue count
inverted, survived every bench run: no run reissued a line held in bank 5.
The bench's ``credit_hold`` run now restarts every link while all eight
banks are issued (commit e358bf6). With that condition inverted for
bank 5 in a scratch copy of the patched RTL, ``credit_hold`` fails:

.. code-block:: text

    ERROR 985801.9 ns: link 2     video frame (container 5, line 5, frame 0): reissue count 0 after 0 on the copy before

Not checked in this run: the mutant analysis on the new bench, which the
release run repeats.
