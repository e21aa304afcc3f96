# SAT proofs that four survivors of sign-off's mutant draw change no output of their module, each with a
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

# A copy of an RTL module with lines added after an anchor line, renamed unless the name is given
proc mutant_copy {source module anchor added path {name ""}} {
  if {$name eq ""} {
    set name ${module}_mutant
  }
  set text [read_text $source]
  set renamed [regsub "module $module\\M" $text "module $name"]
  set index [string first $anchor $renamed]
  if {![regexp "module $module\\M" $text] || $index < 0} {
    puts "cannot run: $source has no module $module or no line '$anchor'"
    exit 2
  }
  set end [expr {[string first "\n" $renamed $index] + 1}]
  write_text $path "[string range $renamed 0 [expr {$end - 1}]]$added[string range $renamed $end end]"
}

# Runs one yosys script; expect is "holds" (the property is proved) or "fails" (a model is found). A run
# that outlives the limit in seconds cannot run.
set limit 300

proc prove {name expect script} {
  global yosys work failed limit
  set log [file join $work $name.log]
  set status [catch {exec timeout $limit $yosys -p $script > $log 2>@1} message]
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

# Mutant 8: bit 1 of the predictor index inverted (the fold's a[63] term). The index reaches the top only
# through the predictor's read and write, and the top reads the guess only as a block leaves stage 5.
set top [read_text rtl/ild_top.sv]
if {[regexp -all {\mindex4\M} $top] != 4 || [regexp -all {\mindex6\M} $top] != 4
    || [regexp -all {\mguess\M} $top] != 7 || [string first ".write(take && mismatch)," $top] < 0
    || ![regexp {ild_verifier u_verifier \([^;]*\.load\(load_6\)} $top]
    || ![regexp {ild_cluster1 u_cluster1 \([^;]*\.leave\(load_6\)} $top]} {
  puts "cannot run: the top wires the predictor index or the guess other than index_pair.sv does"
  exit 2
}

# A copy of an RTL file whose gated registers load on clk while their gate's output is high
proc enable_copy {source path} {
  set text [read_text $source]
  set gates [regexp -all {ild_clock_gate u_} $text]
  set count [regsub -all {always_ff @\(posedge (\w+_clk)\) begin} $text \
    {always_ff @(posedge clk) if (\1) begin} copy]
  if {$gates == 0 || $count != $gates || [regexp {posedge (?!clk\))} $copy]} {
    puts "cannot run: $source has $gates clock gates and $count gated registers"
    exit 2
  }
  write_text $path $copy
}

set folder [file join $work mutant_8]
file mkdir $folder
enable_copy rtl/ild_control.sv [file join $folder ild_control.sv]
enable_copy rtl/ild_predictor.sv [file join $folder ild_predictor.sv]
set added "      if (i == 7) begin\n        index4\[1\] = !index4\[1\];\n      end\n"
mutant_copy [file join $folder ild_control.sv] ild_control "index4 = index4 ^ folded4\[8*i +: 8\];" \
  $added [file join $folder mutant.sv]

# Controls: a mutant that flips the write index only, and a table whose entry 5 resets to 1
mutant_copy [file join $folder ild_control.sv] ild_control "index5 <= index4;" \
  "    index5\[1\] <= !index4\[1\];\n" [file join $folder write_only.sv]
set added "      if (!rst_n && i == 5) begin\n        value <= 4'd1;\n      end\n"
mutant_copy [file join $folder ild_predictor.sv] ild_predictor "value <= entry_next;" \
  $added [file join $folder uneven.sv] ild_predictor

# The step proof assumes the relation in one cycle and proves it, with equal outputs, in the next. The
# reset proof starts both sides from the same state.
set step "sat -seq 2 -set-at 1 related 1 -prove differ 0 -prove related 1 -verify"
set reset "sat -seq 2 -set-at 1 identical 1 -set-at 1 rst_n 0 -prove-skip 1 -prove related 1 -verify"
foreach {name control predictor check expect} {
  mutant_8_step mutant.sv ild_predictor.sv step holds
  mutant_8_reset mutant.sv ild_predictor.sv reset holds
  mutant_8_control write_only.sv ild_predictor.sv step fails
  mutant_8_reset_control mutant.sv uneven.sv reset fails
} {
  set files [lmap file [list ild_control.sv $control $predictor] {file join $folder $file}]
  prove $name $expect "read_slang $files tests/mutants/index_pair.sv --top ild_index_pair; proc;\
    flatten; opt_clean; dffunmap; [set $check]"
}

if {$failed} {
  puts "survivor proofs: FAIL"
  exit 1
}
puts "survivor proofs: PASS"
