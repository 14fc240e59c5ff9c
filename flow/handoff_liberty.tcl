set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# CLOCK GATES
# The kit's clock gates time their clock arc only under a condition on the two enables,
# and OpenSTA passes no rising edge through it while scan_en is held at 1, which leaves
# every gated register untimed in shift. The sequential libraries are read from a copy
# without that condition, as the sign-off reads them.
proc read_sequential {path args} {
  set file [open $path]
  set text [read $file]
  close $file
  set gates [regexp -all {\n\s*cell \(ICG} $text]
  set removed [regsub -all {(sdf_cond : "\(ENA\) \| \(~ENA & SE\)";\n(?:[^\n]*\n){0,3}?)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {$gates == 0 || $removed != $gates} {
    error "$path: $removed clock-gate conditions removed for $gates clock gates"
  }
  set copy [file tempfile name .lib]
  puts -nonewline $copy $text
  close $copy
  read_liberty {*}$args $name
  file delete $name
}

# A corner's libraries, with -corner when the session defines several.
proc read_corner {corner args} {
  set lib_dir $::lib_dir
  set process [dict get {ss SS ff FF} $corner]
  foreach vt {LVT SLVT} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib {*}$args
  }
  read_liberty {*}$args $lib_dir/fakeregfile_64x64.lib
}
