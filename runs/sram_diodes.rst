SRAM antenna diodes
===================

Sign-off's antenna check is OpenROAD's ``check_antennas``, which sees an SRAM only through its LEF,
and the kit's KLayout deck counts a diode or driver on a net even where only a higher metal joins it.
Measured on the GDS with the metal and gates inside the SRAMs, and with each diode counted only from
the metal step that joins it, the layout of 6c378bc broke the antenna rule at one SRAM address pin,
which both checks passed.

The cause
---------

Each SRAM input already carries its own wire inside the macro. The LEF gives it up to 70.2 (35% of the
limit of 200) on Metal2 at ``A_ADDR[5]``. Outside, that pin's net (``net5427``) runs on Metal1 to
Metal4 to its driver, a buffer 172 um west, and only Metal4 joins the two. While Metal3 is etched the
gates inside the SRAM therefore carry their own wire and the outside Metal2 and Metal3 with no
diffusion on them. ``repair_antennas`` works from the LEF figures and the global route, and left the
net alone.

We added ``scripts/antenna_strict.sh`` (``make antenna-strict``), which writes a strict copy of the
kit's ``antenna.drc`` at run time and runs it on the final GDS. In the copy a diffusion over 0.16 um2
protects a gate only from the step that joins it, and the deck's has-diode relaxation is off, so the
Ant.b limit of 200 holds for every gate. A cumulative ratio up to 220 is listed as a note, and any
other item fails. On its drawn bad case (``make antenna-cases``) the strict deck reports 415.43 on
Metal3, where the kit's own deck reports nothing.

The same flow at 6c378bc, built on 6 threads with no diodes, failed it. Its ECO database read
+0.098 ns of setup in the flow's sign-off view, release 1.4's sign-off figure::

   FAIL Ant.b_Metal3 ratio 258.02 at 2888.540 829.330 um in u_bufs.u_cur1_ram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist), above 220
   ANTENNA STRICT FAIL: 10 items fail in Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2, 40 notes

The ten failing items are two gates of the net of ``u_cur1_ram``'s ``A_ADDR[5]`` at five metal steps.
The notes are gates inside cur0 and prev0, at 204.27 to 211.35.

The fix
-------

``flow/diodes.tcl`` puts an ``sg13g2_antennanp`` on the net of every SRAM input, just outside the
20 um halo and straight off the pin, and one beside every gate that an SRAM output drives. The
pass runs in the global route hook after the clock tree, then the cells are legalized. It added 1,988
diodes at SRAM inputs and 448 at driven gates. Legalizing displaced cells by 0.2 um on average and
28.0 um at most, the diodes included, and lengthened the placed wiring by 0.1%. The ECO runs the pass again after its repair and in each capacitance round. Each pin is
matched to a free diode of its own net within reach (120 um from an SRAM pin, 40 um from a gate), so
only a net that repair split gets a new one. The ECO stops with FLW-995 if any pin is left without
one. In this run repair split none, and the capacitance round found no driver to mend.

Results
-------

The strict deck on the base route, before the ECO, read one buffer input at 200.01 (``wire4882``) as a
note. On the ECO's final GDS it found nothing, in 1,272 s of KLayout::

   antenna_report: 0 items in 0 of 31 categories
   ANTENNA STRICT PASS (no item above the cumulative ratio of 220, 0 notes, klayout 1272 s)

``make signoff`` on the working build of 4405b97 read ``SIGNOFF FAIL`` on the record check alone
(``excepted_endpoints: 1292, recorded as 1306``), since the recorded figures were release 1.4's.
Every other check passed, the GDS needed no patch, and the own checks passed.

=================================  =========================  =========================
figure                             6c378bc, no diodes         4405b97, diodes
=================================  =========================  =========================
strict antenna check, worst        258.02 (fail)              no item
SRAM diodes                        0                          2,436
placed cells, utilization          62,504, 55.8% (1.4)        64,927, 56.2%
setup, slow, sign-off              +0.098 ns (1.4)            +0.199 ns
hold, fast, sign-off               +0.042 ns (1.4)            +0.050 ns
skew over both trees, slow / fast  0.338 / 0.183 ns (1.4)     0.336 / 0.161 ns
power on the workload              43.17 mW (1.4)             43.17 mW
GDS patches                        1                          0
=================================  =========================  =========================

Figures marked 1.4 are release 1.4's sign-off run (``runs/signoff.rst``), since the 6-thread build
without diodes was taken only through the ECO and the strict deck.

Not checked
-----------

- The strict deck has no relaxation for a protected gate: once a diode joins, later metal counts as
  nothing, so the kit's with-diode limits (Ant.e, Ant.f) never fire in it. The kit's deck, which
  sign-off runs, still holds them.
- Any diffusion over 0.16 um2 counts as a diode, a driver's drain included.
- A fault inside an SRAM is located at the instance that holds it, not at its pin. The pin above was
  found from the item's location on the SRAM's pin edge and the LEF.
