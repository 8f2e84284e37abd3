# The abstract of rob_top as an integrator reads it, beside the kit's technology LEF

set work_dir $::env(VIEWS_WORK)

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster rob_top]
if {$master eq "NULL"} {
  puts "FAIL views readback: no macro rob_top in $::env(VIEWS_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set out [open $work_dir/lef.txt w]
puts $out [list size [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out [list port [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [list obstruction [[$box getTechLayer] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $out
puts "views readback: rob_top [microns [$master getWidth]] by [microns [$master getHeight]] um,\
  [llength [$master getMTerms]] pins"
