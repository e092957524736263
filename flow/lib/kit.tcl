# ASAP7 views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_copy build/kit
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# LVT is the primary flavour: it gives flops, ties and taps
set vt_names {LVT RVT SLVT}
set vt_tags {L R SL}
set cell_lefs [lmap tag $vt_tags {expr {"$kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"}}]

set macro_names {fakeregfile_128x64 fakeram_256x64}
set macro_lefs [lmap name $macro_names {expr {"$kit_dir/lef/$name.lef"}}]
set macro_libs [lmap name $macro_names {expr {"$kit_dir/lib/NLDM/$name.lib"}}]

# Liberty of one corner, as the run-time copies that make unpacks, in the releases that the platform uses
proc kit_libs {corner {flavours {LVT RVT SLVT}}} {
  global kit_copy
  set files {}
  foreach vt $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files $kit_copy/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
    }
  }
  return $files
}
