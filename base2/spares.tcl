# Spare cells of the base: the grade's clusters (fast/fast_spares.tcl), with its register grid at 10 um in place
# of 12 um. The base packs the register block tighter than the grade, and at 12 um only five clusters stood within
# 20 um of the read-data register, one short of a change the size of 1.1's. The grade's script stays as it is, so
# the setting is put into a copy of its text here.

set spare_settings {spare_register_pitch 10.0}
set spare_source [open fast/fast_spares.tcl]
set spare_script [read $spare_source]
close $spare_source
foreach {name value} $spare_settings {
  if {[regsub -line "^set $name .*$" $spare_script "set $name $value" spare_script] != 1} {
    error "spares: fast/fast_spares.tcl sets no $name"
  }
}
eval $spare_script
