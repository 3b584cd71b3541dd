set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# about 800 pixels tall, margins included
set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]

save_image -resolution [expr {$height / 760.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE_FILE)
