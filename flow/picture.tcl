set platform $env(FLOW_HOME)/platforms/asap7
set build_dir $env(BUILD_DIR)

# The picture is drawn from the DEF, since this session can't read the router's database.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $build_dir/final.def
save_image -width 1200 $build_dir/final.png
