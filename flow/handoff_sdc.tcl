set build $::env(BUILD)
set mode $::env(MODE)
source flow/handoff_liberty.tcl

# LIBERTY
define_corners ss ff
foreach corner {ss ff} {
  read_corner $corner -corner $corner
}
read_db $build/final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

# CONSTRAINTS
# Both corners are loaded, so that the register which stands for the mean clock arrival
# is the one nearest the mean at both. The written file names that register, and so needs
# none of the scripts that the project's SDC sources.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc constraints/urbino_fpu.$mode.sdc
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} [utl::teeStringEnd] warning]} {
  error "constraints: $warning"
}
set name $build/handoff/urbino_fpu.$mode.sdc
write_sdc -no_timestamp $name

# The input drivers are left out, as for the timing models, because the chip brings its own.
# The macro's derates come once for each corner's copy of its library, and are kept once.
set file [open $name]
set lines [split [string trimright [read $file]] \n]
close $file
set kept {}
foreach line $lines {
  if {[string match set_driving_cell* $line] || ([string match set_* $line] && $line in $kept)} {
    continue
  }
  lappend kept $line
}
set file [open $name w]
puts $file [join $kept \n]
close $file
