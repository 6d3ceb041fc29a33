# STRAPS
# Width, pitch and offset in um. The top's TopMetal2 straps also fix where
# each instance is fed, so flow/power_sources.tcl reads them from here too.
set instance_strap_layer TopMetal1
set instance_strap_width 2.2
set instance_strap_pitch 37.8
set instance_strap_offset 13.6

set top_strap_layer TopMetal2
set top_strap_width 4.0
set top_strap_pitch 50.0
set top_strap_offset 10.0
