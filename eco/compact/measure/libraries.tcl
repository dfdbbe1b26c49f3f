# cell views of the kit, and the corner's libraries as sign-off reads them
foreach lef [concat $platform/lef/asap7_tech_1x_201209.lef \
               [lmap vt {L R SL SRAM} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] \
               $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}

# libraries, with sign-off's own copy where it keeps one
suppress_message STA 1212
foreach lib [concat [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${kit_corner}_nldm_2\[12\]*.lib*]] \
               [glob $platform/lib/NLDM/fakeregfile_{32x46,64x64}.lib]] {
  set copy $signoff/liberty[file normalize $lib]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
