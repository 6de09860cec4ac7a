Cell simulations with the kit's device models
=============================================

scripts/cell_spice.py simulates kit cells in ngspice with the kit's BSIM-CMG models, loaded through OSDI. It takes each
cell's extracted subcircuit and its parasitic networks from the kit's netlist of that threshold voltage, and reads the
corner's voltage and temperature, the delay and slew thresholds and the normalized driver waveform from the Liberty file
that holds the cell. The run described here was ``python3 scripts/cell_spice.py --out build/spice``, which took
about 25 s at 4 jobs and exited 0. It wrote build/spice/switching.tsv, build/spice/liberty_check.tsv and
build/spice/noise_margins.tsv, and keeps every deck and log under build/spice/runs. The script exits non-zero when
ngspice reports an error, when a measurement is missing from a log, or when a cell's delay with one input switching
differs from its Liberty table by more than 10%.

Inputs that switch together
---------------------------

The four AND gates of the worst setup path at SS were simulated at 0.63 V and 100 C with the SS models. Each input is an
ideal source with the Liberty's normalized driver waveform, scaled to the path's slew at that gate, and placed so that
its 50% crossing falls at the input's arrival relative to A. The output drives the path's load as a lumped capacitance.
Delay runs from 50% of the input to 50% of the output, and slew from 10% to 90% of the output, as the Liberty defines
them. An input that does not switch is held high.

With A switching alone the simulated delay lies 8.0% above the table for the AND3x1 and within 2.1% for the three AND5x1
cases, and the falling delays of the AND5x1 lie 2.5% to 4.8% above theirs. A linear ramp of the same slew gives 1.3 to
1.8 ps less. The AND5x1 loads of 1.33 to 2.1 fF lie below the table's smallest load of 5.76 fF, so those table values
are extrapolated, as the timer does. The table delays equal the timer's 34.5 ps for case 1 and lie 2.6 to 2.8 ps (4% to
6%) below the approximate figures that the timer reports for cases 2 to 4. A 5% late derate in those reports would
account for most of the difference, but this was not checked.

In the table the column "simulated alone" is A's delay with the other inputs high, and the columns after it are the
change of A's delay against that figure in ps. The gap columns move only the nearest other input (B, C, B and C in cases
1 to 4), which leads A on the path by 12.9, 47.7, 57.2 and 29.1 ps. For the falling rows, "path offsets" is measured
from the first input to fall (D in case 2, E in cases 3 and 4) and compared with that input falling alone, and "all at
once" is compared with A falling alone.

.. list-table::
   :header-rows: 1

   * - case
     - cell
     - edge
     - table delay (ps)
     - simulated alone (ps)
     - path offsets
     - all at once
     - gap 0 ps
     - gap 5 ps
     - gap 10 ps
     - gap 20 ps
     - gap 30 ps
     - gap 50 ps
     - timer's addition
   * - 1
     - AND3x1_ASAP7_75t_L
     - rise
     - 34.5
     - 37.2
     - +1.8
     - +6.9
     - +4.3
     - +2.7
     - +1.7
     - +0.6
     - +0.2
     - +0.0
     - +6.3
   * - 2
     - AND5x1_ASAP7_75t_L
     - rise
     - 48.4
     - 49.5
     - +0.0
     - +12.2
     - +3.8
     - +2.3
     - +1.5
     - +0.4
     - +0.1
     - +0.0
     - +10.3 to +10.9
   * - 2
     - AND5x1_ASAP7_75t_L
     - fall
     - 32.5
     - 34.1
     - -2.2
     - -13.2
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not reported
   * - 3
     - AND5x1_ASAP7_75t_L
     - rise
     - 48.2
     - 48.4
     - +0.0
     - +13.7
     - +5.4
     - +3.5
     - +2.4
     - +1.2
     - +0.4
     - +0.0
     - +10.7
   * - 3
     - AND5x1_ASAP7_75t_L
     - fall
     - 33.6
     - 34.8
     - -5.5
     - -15.9
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not reported
   * - 4
     - AND5x1_ASAP7_75t_R
     - rise
     - 61.2
     - 61.7
     - +0.8
     - +17.5
     - +5.3
     - +3.6
     - +2.4
     - +1.0
     - +0.3
     - +0.0
     - +9.9
   * - 4
     - AND5x1_ASAP7_75t_R
     - fall
     - 40.0
     - 41.6
     - +1.7
     - -16.5
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not reported

At the path's own offsets the simulated addition is 1.8, 0.0, 0.0 and 0.8 ps, 2.6 ps over the four gates, where the
timer adds 37.2 to 37.8 ps. None of the four reaches a third of the timer's figure. The addition falls quickly with the
gap, from 3.8 to 5.4 ps at a zero gap to one other input, to 1.5 to 2.4 ps at 10 ps and 0.4 ps or less at 30 ps. The
timer's figure is reached only when every input switches within a few picoseconds of the others. All three inputs of the
AND3x1 switching at once add 6.9 ps, and all five of an AND5x1 add 12.2 to 17.5 ps. The output slew of a rising output
changes by 0.4 ps or less in every run. Inputs that fall at once speed the falling output up by 13.2 to 16.5 ps and
sharpen its slew by 2.4 to 3.2 ps.

Noise margins
-------------

Each receiving gate's input was swept from 0 V to VDD in 0.5 mV steps at the voltage and temperature of the corner's
Liberty (SS 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C), with that corner's models and the output unloaded.
VIL and VIH are the lowest and highest inputs at which ngspice's derivative of the output equals -1, and VOH and VOL are
the outputs there. The threshold is the input at which the output equals it, and NML = VIL - VOL and NMH = VOH - VIH. A
central difference of the written curve of INVx1_ASAP7_75t_R at SS gave the same VIL and VIH to 0.5 mV.

The clock pin of DFFHQNx1_ASAP7_75t_R drives a plain inverter of two fins in each device (M0 and M12 in the kit's
netlist), whose output N_M0_s is the flop's inverted clock. The whole flop was simulated with D tied low, and that node
was probed. Its VIL, VIH, VOL and VOH lie within 0.3 mV of those of INVx1_ASAP7_75t_R, whose devices have three fins
each. At TT the flop's operating point converged only with the KLU solver, and at FF its sweep finished only with 1000
iterations allowed per step (itl2).

.. list-table::
   :header-rows: 1

   * - cell
     - corner
     - VDD (V)
     - temperature (C)
     - VIL (mV)
     - VIH (mV)
     - VOL (mV)
     - VOH (mV)
     - threshold (mV)
     - NML (mV)
     - NMH (mV)
     - NML / VDD
     - NMH / VDD
   * - INVx1_ASAP7_75t_R
     - SS
     - 0.63
     - 100
     - 285.5
     - 355.2
     - 26.9
     - 603.3
     - 322.4
     - 258.7
     - 248.0
     - 0.411
     - 0.394
   * - INVx1_ASAP7_75t_R
     - TT
     - 0.7
     - 25
     - 312.2
     - 379.1
     - 25.4
     - 676.1
     - 347.5
     - 286.8
     - 297.0
     - 0.410
     - 0.424
   * - INVx1_ASAP7_75t_R
     - FF
     - 0.77
     - 0
     - 333.3
     - 413.3
     - 31.3
     - 742.5
     - 376.0
     - 302.0
     - 329.2
     - 0.392
     - 0.428
   * - INVx1_ASAP7_75t_L
     - SS
     - 0.63
     - 100
     - 258.2
     - 352.3
     - 40.3
     - 593.6
     - 310.5
     - 217.9
     - 241.4
     - 0.346
     - 0.383
   * - INVx1_ASAP7_75t_L
     - TT
     - 0.7
     - 25
     - 284.2
     - 379.9
     - 40.4
     - 665.0
     - 337.4
     - 243.8
     - 285.1
     - 0.348
     - 0.407
   * - INVx1_ASAP7_75t_L
     - FF
     - 0.77
     - 0
     - 304.4
     - 418.7
     - 48.2
     - 729.1
     - 367.8
     - 256.2
     - 310.4
     - 0.333
     - 0.403
   * - INVx1_ASAP7_75t_SL
     - SS
     - 0.63
     - 100
     - 232.2
     - 355.0
     - 56.6
     - 581.9
     - 302.4
     - 175.6
     - 226.9
     - 0.279
     - 0.360
   * - INVx1_ASAP7_75t_SL
     - TT
     - 0.7
     - 25
     - 258.8
     - 388.1
     - 57.8
     - 651.0
     - 332.4
     - 201.0
     - 262.9
     - 0.287
     - 0.376
   * - INVx1_ASAP7_75t_SL
     - FF
     - 0.77
     - 0
     - 280.0
     - 431.6
     - 67.0
     - 712.0
     - 365.3
     - 212.9
     - 280.4
     - 0.277
     - 0.364
   * - DFFHQNx1_ASAP7_75t_R
     - SS
     - 0.63
     - 100
     - 285.5
     - 355.2
     - 26.8
     - 603.2
     - 322.4
     - 258.7
     - 248.0
     - 0.411
     - 0.394
   * - DFFHQNx1_ASAP7_75t_R
     - TT
     - 0.7
     - 25
     - 312.2
     - 378.9
     - 25.4
     - 676.1
     - 347.5
     - 286.7
     - 297.1
     - 0.410
     - 0.424
   * - DFFHQNx1_ASAP7_75t_R
     - FF
     - 0.77
     - 0
     - 333.3
     - 413.2
     - 31.1
     - 742.4
     - 376.0
     - 302.3
     - 329.2
     - 0.393
     - 0.428

The smallest margin at FF is the SLVT inverter's NML of 212.9 mV (0.277 of VDD), and the smallest at any corner is the
same cell's NML of 175.6 mV at SS (0.279 of VDD).

Limits
------

The OSDI build of BSIM-CMG ignores four parameters of the kit's model cards (version, coremod, capmod and nseg) and
warns about each. Their effect was not measured apart from the agreement with the Liberty tables above. The cell
netlists were extracted at 27 C, and their parasitic resistances and capacitances are used unchanged at every corner.
The ideal sources omit the driving gates' output resistance and any coupling between the nets into one gate. The loads
of cases 2 and 3 are known to about 0.1 fF. Only the late arrivals at SS were simulated, and the timer's figure for
falling outputs was not at hand. The margins are static, and a glitch shorter than a gate's delay needs more than the DC
margin to change the gate's output.
