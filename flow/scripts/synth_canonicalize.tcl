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
