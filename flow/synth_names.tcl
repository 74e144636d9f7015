# Synthesis hook after reading the RTL (SYNTH_CANONICALIZE_TCL): every
# memory that the frontend made of an unpacked array of registers becomes
# registers named after its elements, before synthesis can widen it.
memory_collect
memory_map
opt_clean

# Each SRAM wrapper stays a module of its own. Its MBIST collar copies the
# engine's macro control registers with the same inputs as the other nine,
# and once flattened into one module they would be merged into one register.
setattr -mod -set keep_hierarchy 1 {sram_2048x64$*} {sram_512x64$*}
select -assert-mod-count 10 A:keep_hierarchy=1
