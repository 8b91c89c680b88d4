add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core mesh up to M9, where the chip's grid lands
# M6 straps run at twice the stock pitch, because M6 carries every signal that
# crosses the macro band. M8 carries no signal, so its straps run at half the
# stock pitch to spread each bump's current sideways: the east macro column is
# 35 um from the last VSS bump column, and with M8 at the stock pitch its
# supply sagged 3% in sign-off. Under each column of supply bumps (VDD at
# x = 25 + 50k um, VSS at x = 50 + 50k um) lie two M9 straps of 2 um, the
# widest that the design rule manual allows, centred 1.6 um either side of the
# bump column so that a bump's pad lands on both.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set strap_width 2.0
set strap_gap 1.2
set half_pair [expr {($strap_width + $strap_gap) / 2}]
set vdd_columns [expr {int(($core_east - 25 - $half_pair - $strap_width / 2) / 50) + 1}]
set vss_columns [expr {int(($core_east - 50 - $half_pair - $strap_width / 2) / 50) + 1}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VDD} -width $strap_width -spacing $strap_gap -pitch 50 \
  -offset [expr {25 - $half_pair - $core_x}] -number_of_straps $vdd_columns
add_pdn_stripe -grid core -layer M9 -nets {VSS VSS} -width $strap_width -spacing $strap_gap -pitch 50 \
  -offset [expr {50 - $half_pair - $core_x}] -number_of_straps $vss_columns
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: supply pins on M4 across the whole width
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set sram_masters [lsearch -all -inline -glob $macro_masters fakeram_*]
define_pdn_grid -name macros -macro -cells $sram_masters -voltage_domains CORE \
  -halo {1.62 1.08 1.62 1.08}
# M5 straps over the SRAMs at 2.16 um, so that each M4 pin has eight taps in place of three
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The template RAM is 8.36 um wide, so one M5 strap of the core grid crossed
# it and its whole current ran along that strap, which left its supply 3.8%
# low in sign-off. A grid of its own puts M5 straps at a fifth of the pitch.
set register_file_masters [lsearch -all -inline -glob $macro_masters fakeregfile_*]
define_pdn_grid -name template_ram -macro -cells $register_file_masters -voltage_domains CORE \
  -halo {1.62 1.08 1.62 1.08}
add_pdn_stripe -grid template_ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid template_ram -layers {M4 M5}
add_pdn_connect -grid template_ram -layers {M5 M6}
