# Platform views

# Read technology, cell and macro LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_suffixes {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram*.lef] {
  read_lef $lef
}

# Read slow-corner Liberty when timing is needed
if {[info exists load_liberty] && $load_liberty} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach lib [glob $platform_dir/lib/NLDM/fakeram*.lib] {
    read_liberty $lib
  }
}
