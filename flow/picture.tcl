# a picture of a placed stage, drawn from its DEF
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# the SRAM masters that the DEF's components name
set srams {}
set def [open $::env(FLOW_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*- \S+ (fakeram\w*) } $line -> master] && $master ni $srams} { lappend srams $master }
  if {[string match "END COMPONENTS*" $line]} { break }
}
close $def
foreach master $srams { read_lef $platform/lef/$master.lef }
read_def $::env(FLOW_DEF)

# cells and SRAMs, without the supply straps that would hide them
save_image -resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 0.1}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
