# Register arrays to word registers
# Synthesis would merge an array's ports into one wide word and number its flops across all
# words (written[0][16] for written[1][0]). Mapped here, before that, each word keeps the
# array's name and index, so that every flop pairs with its RTL register in the equivalence
# checks.
yosys proc
yosys memory_map
yosys opt_clean
