# LAYOUT
# LEFS names the memories' LEFs and, at the top, the partition's abstract.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# EXTRACTION
# The kit's extraction rules at nominal, with the technology LEF's resistance for each cut.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
