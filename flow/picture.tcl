# Layout picture of a saved stage, for the README and the run records.
# Needs QT_QPA_PLATFORM=offscreen when no display is attached.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Signal layers and cells only: the straps would hide the placement.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*"} {
    lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
