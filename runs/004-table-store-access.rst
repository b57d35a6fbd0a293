Run 004: pin access to the table store (not run)
================================================

The plan asked for a detailed-route trial of the top's floorplan to prove
pin access to the three ``fakeram_256x128`` turned R90 (DR-11), before the
floorplan is frozen. That trial was not run, because no macro is turned any
more: ASAP7 fixes the fin and gate direction, so the SRAMs stand upright
(DR-19). The three table SRAMs sit in a full-height column at the west end of
the top, two at MY stacked against the west edge and one at R0, with their M4
pins facing a 20 um loader lane between them.

Upright fakeram pins on M4 are the kit's ordinary case. Access to them is
proved only by the top's detailed routing, which has not run yet; until then
the pin access of the table store stays unproved.
