# SAT proofs that three survivors of sign-off's mutant draw change no output of their module, each with a
# control that must find a difference. Run from the repository root:
#   tclsh tests/mutants/prove_survivors.tcl WORK_FOLDER
# Exits 1 when a proof fails or a control passes, and 2 when a step cannot run.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tests/mutants/prove_survivors.tcl WORK_FOLDER"
  exit 2
}
set work [lindex $argv 0]
file mkdir $work
set yosys [expr {[info exists env(YOSYS)] ? $env(YOSYS) : "yosys"}]
set failed 0

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# A copy of an RTL module under a new name, with lines added after an anchor line
proc mutant_copy {source module anchor added path} {
  set text [read_text $source]
  set renamed [regsub "module $module\\M" $text "module ${module}_mutant"]
  set index [string first $anchor $renamed]
  if {$renamed eq $text || $index < 0} {
    puts "cannot run: $source has no module $module or no line '$anchor'"
    exit 2
  }
  set end [expr {[string first "\n" $renamed $index] + 1}]
  write_text $path "[string range $renamed 0 [expr {$end - 1}]]$added[string range $renamed $end end]"
}

# Runs one yosys script; expect is "holds" (the property is proved) or "fails" (a model is found)
proc prove {name expect script} {
  global yosys work failed
  set log [file join $work $name.log]
  set status [catch {exec $yosys -p $script > $log 2>@1} message]
  set text [read_text $log]
  if {$status == 0 && [string match "*no model found: SUCCESS!*" $text]} {
    set result holds
  } elseif {[string match "*model found: FAIL!*" $text] || [string match "*proof did fail*" $text]} {
    set result fails
  } else {
    puts "cannot run: $name, see $log"
    exit 2
  }
  set ok [expr {$result eq $expect}]
  if {!$ok} {
    set failed 1
  }
  puts [format "%-4s %-40s %s (expected: %s)" [expr {$ok ? "PASS" : "FAIL"}] $name $result $expect]
}

proc miter {files module parameters} {
  return "read_slang $files $parameters --top $module --top ${module}_mutant; proc; opt_clean;\
    miter -equiv -flatten -make_outputs $module ${module}_mutant miter; hierarchy -top miter;\
    sat -verify -prove trigger 0 miter"
}

# Mutant 3: the b = 3 term of reach8[0][6] in tile 2's chain. The control keeps only the b = 0 term,
# which loses chains of five and six steps.
foreach {name condition expect} {
  mutant_3_chain_term {b != 3} holds
  mutant_3_control {b == 0} fails
} {
  set added "    reach8\[0\]\[6\] = 1'b0;\n"
  append added "    for (int b = 0; b <= 6; b++) begin\n"
  append added "      if ($condition) begin\n"
  append added "        reach8\[0\]\[6\] |= reach4\[0\]\[b\] && reach4\[b\]\[6\];\n"
  append added "      end\n"
  append added "    end\n"
  set copy [file join $work $name.sv]
  mutant_copy rtl/ild_tile_chain.sv ild_tile_chain "reach8 = square(reach4);" $added $copy
  prove $name $expect [miter "rtl/ild_tile_chain.sv $copy" ild_tile_chain ""]
}

# Mutant 25: two_imm8 of window byte 14 in a 15-byte decoder (tile 6, position 4). The candidate that
# reads it starts at byte 13, and its ModRM lies past the window, so it is over-long whatever the
# immediate. The control forces byte 13's flag, which the candidate at byte 12 does read.
foreach {name byte expect} {
  mutant_25_byte_14 14 holds
  mutant_25_control 13 fails
} {
  set copy [file join $work $name.sv]
  mutant_copy rtl/ild_decoder.sv ild_decoder "byte_class\[i\].sib_base5 =" \
    "      if (i == $byte) begin\n        byte_class\[i\].two_imm8 = 1'b0;\n      end\n" $copy
  prove $name $expect [miter "rtl/ild_decoder.sv $copy" ild_decoder "-G WINDOW=15"]
}

# Mutant 12: the known entry stays one-hot through the chain and the resolver (the bench asserts it at
# every load of the verifier). The control drops the chain's one-hot entry.
set files "tests/models/ICGx1_ASAP7_75t_R.v rtl/ild_clock_gate.sv rtl/ild_decoder.sv rtl/ild_resolver.sv\
  rtl/ild_chain.sv tests/mutants/one_hot.sv"
foreach {name top expect} {
  mutant_12_chain ild_chain_one_hot holds
  mutant_12_resolver ild_resolver_one_hot holds
  mutant_12_control ild_chain_any_entry fails
} {
  prove $name $expect "read_slang $files --blackboxed-module ild_clock_gate --top $top; proc; flatten;\
    delete t:ild_clock_gate; opt_clean; sat -seq 1 -verify -prove bad 0 $top"
}

if {$failed} {
  puts "survivor proofs: FAIL"
  exit 1
}
puts "survivor proofs: PASS"
