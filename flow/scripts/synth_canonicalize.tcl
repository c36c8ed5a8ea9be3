# Register arrays are mapped to flip-flops here, one RTL word at a time. Left to synth, memory_share and opt_mem_widen
# pack neighbouring words into one wide word that takes the name of another RTL word, so the RTL comparison pairs
# the flops with the wrong registers.
memory_collect
memory_map
