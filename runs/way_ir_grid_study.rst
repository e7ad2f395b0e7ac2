Way static drop: grid variants by analysis alone
================================================

The way's sign-off run read 0.93% on VDD and 0.90% on VSS against its 0.5%
share (``way_r6_signoff``). Study ``way_ir_grid`` rebuilt the way's grid on
copies of that run's layout and read OpenROAD's ``analyze_power_grid`` for
each variant, fed over the whole M6 supply straps as sign-off feeds them, at
4 threads. Each variant removed the supply nets' special wires, ran pdngen
with the variant's lines, rebuilt the strap pins and ran global_connect.
On the sign-off layout, with that run's instance power (60.4 mW) and layer
resistances, the unchanged grid read 0.932% VDD and 0.902% VSS, exactly
the sign-off figures, so the variants below are on that scale.

Where the drop sits
-------------------

The worst cells lie in the chip-bus band at y = 62.4 to 72 um, just east of
the halos of bank 1 (x = 50.4 um) and bank 5 (x = 175.3 um). The M2 rails
start at each SRAM's halo edge, but the M5 strap nearest to it falls inside
the halo and gets no rail vias, so the rails run unfed for 4.7 um at bank 1,
4.0 um at bank 5 and 3.4 um at bank 0 (east sides), and 4.9, 3.6 and 2.3 um
at the west sides of banks 3, 4 and 5. With the rest of the grid made nearly
ideal, the rails alone read 0.61% on VDD, M5 and M6 0.49%, and the via
stacks 0.14%. The parts overlap and do not add up.

Variants
--------

Worst drop in % of 0.7 V at the slow corner; added stacks are M2-to-M5 via
stacks against 8,751 now (a proxy of the M3 and M4 room taken from pin
access).

=========================================  =====  =====  ======  ==========================
Variant                                    VDD    VSS    Stacks  Remark
=========================================  =====  =====  ======  ==========================
grid as built                              0.932  0.902  0
M5 every 2.7 um                            0.492  0.438  8,814   stacks doubled (run way_r5)
M5 0.216 um wide                           0.791  0.685  0       0.24 um refused (PDN-0114)
six M6 pairs in each free stretch          0.835  0.672  0
M5 every 2.7 um over the logic strips      0.506  0.438  8,176
seven M5 pairs at the halo edges           0.599  0.565  3,577
the same, every M5 strap 0.216 um          0.445  0.384  3,577
the same, east pairs 1.3 um off the halo   0.439  0.383  3,577   chosen
the same, every M5 strap 0.312 um          0.386  0.371  3,577
chosen plus six M6 pairs a stretch         0.356  0.363  3,577
=========================================  =====  =====  ======  ==========================

With 0.12 um M5 straps pdngen gives 164 PDN-0110 warnings at bank 0's SRAM
pin ends, as the flow's grid does; the wider straps give none. No variant put
M6 into a reserved band.

Next way run
------------

The chosen variant widens every M5 strap to 0.216 um and adds one M5 pair
1.3 um outside each of the seven halo edges where the rails hang free
(offsets 20.02, 51.124, 144.868, 175.972, 91.252, 122.356 and 153.46 um, at
the current SRAM columns). It reads 0.439% VDD and 0.383% VSS, 12% under the
share, for 41% more via stacks where M5 every 2.7 um needed 101%. A new
clock tree moves the clock buffers, so the margin is small, and the 0.312 um
straps or the added M6 pairs are the fallback. No variant was routed or
timed, and sign-off did not run on any of them, so the routing cost rests on
the stack count alone. The study covered VDD alone for the split.
