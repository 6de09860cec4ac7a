source [file dirname [info script]]/lib/stage.tcl
source [file dirname [info script]]/lib/kit.tcl

read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $::kit_dir/lef/fakeram_256x128.lef
foreach lef [flow_setting PICTURE_LEFS ""] { read_lef $lef }
read_def [flow_setting PICTURE_DEF ""]

# cells and pins, with supplies and signal routing hidden
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
save_image -resolution [flow_setting PICTURE_RESOLUTION 0.05] {*}$options [flow_setting PICTURE_OUT picture.png]
