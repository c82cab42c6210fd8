# DELAY SIMULATION
# Runs of the delay harness on the routed netlists, with the kit's cell and memory models in
# their timed form. The zero-delay run turns their specify blocks off. The delayed runs
# annotate one corner's SDF under the harness, output wires included, and apply negative
# timing check limits.
# Timing checks only report. The kit's scan flop checks SCD whether or not SCE selects it,
# and chains pass from stream to core registers, so a notifier would make registers unknown
# in functional mode on a pin that the cell ignores.
# $(call zero_delay_simulate,SOURCE_LIST,OPTIONS,LOG)
zero_delay_simulate = poppy sim -nospecify -f $(1) -v $(CELL_MODEL_DIR)/sg13g2_udp.v \
	-v $(CELL_MODEL_DIR)/sg13g2_stdcell.v --top asrc_delay_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	--build-threads $(THREADS) $(2) > $(3) 2>&1

# $(call delay_simulate,SOURCE_LIST,SDF,REPORT,OPTIONS,LOG)
delay_simulate = poppy sim -f $(1) -v $(CELL_MODEL_DIR)/sg13g2_udp.v -v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
	--top asrc_delay_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads $(THREADS) \
	-sdf max:asrc_delay_tb.dut=$(2) -sdf_port_wires +neg_tchk -tchk_report $(3) $(4) > $(5) 2>&1

# The probe run adds a second top module that writes the pin changes of named registers.
# $(call delay_probe_simulate,SOURCE_LIST,SDF,REPORT,OPTIONS,LOG,PROBE_MODULE)
delay_probe_simulate = $(call delay_simulate,$(1),$(2),$(3),$(4) $(6) --top asrc_delay_probe,$(5))

# ANNOTATION AND VIOLATIONS
# Every SDF cell must match an instance, and the report's rows become time, instance, cell,
# check and data event time, in ps.
# $(call sdf_annotation,LOG)
sdf_annotation = grep '^\[sdf\]' $(1) | tr ';' '\n' | sed -e 's/^ *//' && \
	grep -q '^\[sdf\].* (0 not found, 0 CELLTYPE mismatch);.* parse errors 0;' $(1)

# $(call violation_rows,REPORT,ROWS,LOG)
violation_rows = head -n 1 $(1) | grep -q '^t	instance	cell	check	t_ref	t_event	' && \
	tail -n +2 $(1) | cut -f 1-4,6 > $(2) && grep '^\[tchk\]' $(3)
