set out_dir [lindex $argv 0]
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach macro $macros {
  # the macro LEF has no antenna data, so the router cannot see gate area behind its input pins
  set lef [read_text $sram_dir/lef/$macro.lef]
  set count [regsub -all {(\n\s*DIRECTION INPUT ;)} $lef "\\1\n      ANTENNAGATEAREA 0.06 ;" lef]
  if {$count == 0} {
    error "no input pins found in $macro.lef"
  }
  write_text $out_dir/$macro.lef $lef

  # no slow-corner cell meets the 0.04 ns limit on address and mask pins, so the SDC sets its own
  set lib [read_text $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
  set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
  if {$count == 0} {
    error "no 0.04 ns transition limit found in $macro Liberty"
  }
  write_text $out_dir/${macro}_TT_1p8V_25C.lib $lib
  puts "$macro: $count pin limits removed"
}
