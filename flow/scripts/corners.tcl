# Timing views after placement

# Read slow and fast Liberty, one corner each
# Only the releases of 2021 and 2022 are read, since the SS and TT views have no later one.
# The SRAM views are typical only, so both corners read the same file and the SDC derates them.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
