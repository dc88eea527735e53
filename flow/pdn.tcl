# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP GRID
# M7, M8 and M9 straps, fed where the chip grid's bumps land on the M9
# straps, in rows at y = 30, 80 and 130 um. Each layer joins the next. Cut
# pitches are widened because the default arrays break the deck's V6 and V8
# spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# M7 stays at 0.544 um, under the layer's 0.64 um width limit. Signals
# hardly use M7, so its straps stand every 2.7 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 2.7 -offset 2.0

# M8 carries each bump's current sideways to the table column, so its
# straps are at the deck's 2 um width limit. Long M8 edges need 1 um of
# space (M8.S.8), which leaves room for eight straps in 25 um. Five of them
# are VDD because a VSS feed point lies over the table column and no VDD one
# does. The first strap is centred 3.5 um from the die origin, so each bump
# row runs in the 1 um gap between a VSS and a VDD strap.
# All eight go in one command: pdngen drops a strap that comes within 2 um
# of one from another command.
set block [ord::get_db_block]
set core_bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 25.0 \
  -offset [expr {3.5 - $core_bottom}] -nets {VSS VDD VDD VSS VDD VSS VDD VDD}

add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.5 -pitch 21.6 -offset 2.0

add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TABLE MACRO GRIDS
# The drop analysis gives each table macro about 8.2 mW, its Liberty power
# at SS with the specification's 4 mW added. Their M4 supply bars get M5
# straps every 0.675 um, kept 1 um clear of both edges. The own and cross
# columns abut, so each grid keeps its halo on the pin side only. A halo on
# the shared edge cleared the straps near it from both macros.
define_pdn_grid -name tables_west -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0} -halo {2.0 2.0 0 2.0}

add_pdn_stripe -grid tables_west -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 \
  -offset 1.0 -number_of_straps 10
add_pdn_connect -grid tables_west -layers {M4 M5}
add_pdn_connect -grid tables_west -layers {M5 M6}

define_pdn_grid -name tables_east -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {MY} -halo {0 2.0 2.0 2.0}

add_pdn_stripe -grid tables_east -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 \
  -offset 1.0 -number_of_straps 10
add_pdn_connect -grid tables_east -layers {M4 M5}
add_pdn_connect -grid tables_east -layers {M5 M6}

# OTHER MACRO GRIDS
# The macros' supply pins are horizontal M4 bars. Own M5 straps cross them
# and reach the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
