# Register arrays to word registers, and register names kept
# Synthesis would merge an array's ports into one wide word and number its flops across all
# words (written[0][16] for written[1][0]). Mapped here, before that, each word keeps the
# array's name and index, so that every flop pairs with its RTL register in the equivalence
# checks.
yosys proc
yosys memory_map
yosys opt_clean

# A register whose output is also read under another name (assign select = stored, with the
# inversion of a copy set to 0) would leave synthesis under the name that opt_clean prefers,
# here the other one, and the checks could then pair it with a complementary copy of the same
# register (g_slice[0].select_a with g_slice[2].stored_a in the basis). The front end names
# each register's cell $driver$NAME; the wire NAME gets an attribute of its own, which opt_clean
# counts when it picks a net's name, so that NAME names the net and so the flops. The keep
# attribute would do the same, but it also holds the wire through optimization: a trial with it
# gave 73,788 cells against 70,512.
set kept 0
foreach path [split [string trim [tee -q -s result.string select -list {t:$*dff*} {c:$driver$*} %i]] "\n"] {
  set slash [string first / $path]
  set module [string range $path 0 [expr {$slash - 1}]]
  set register [string range $path [expr {$slash + [string length {/$driver$}]}] end]
  if {[string trim [tee -q -s result.string select -list "$module/w:$register"]] ne ""} {
    yosys setattr -set register_name 1 "$module/w:$register"
    incr kept
  }
}
puts "canonicalize: $kept register names kept"

# Registers kept apart
# Synthesis merges flops with the same next state and reset, such as stored_a[2] and stored_b[2]
# of each basis slice, which both select on slot 2. The lane's rtl check then paired slice 0's
# lost copy with a flop that starts apart from it, and partial[0] differed from random starts.
# The keep attribute holds each flop apart through synth's bit split. Every register cell needs
# it, because a plain cell is still merged into a kept twin. It costs the lane 10 flops and 37
# cells; the top, whose check passes without it, would take 77 flops, so it is the lane's setting.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS)} {
  set registers [llength [split [string trim [tee -q -s result.string select -list {t:$*dff*}]] "\n"]]
  yosys setattr -set keep 1 {t:$*dff*}
  puts "canonicalize: $registers register cells kept apart"
}
