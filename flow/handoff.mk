# hand-off: the top's views for chip integration, and the views of both levels with their constraints
.PHONY: views-top handoff

# views of the top for chip integration, each in a session of its own
$(TOP)/views/tceq_top.lef: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=lef)

$(TOP)/views/tceq_top_%.lib: $(TOP)/13_final.odb flow/top/views.tcl $(TOP_COMMON)
	$(call layout_stage,$@,flow/top/views.tcl,$^,$(TOP_ENV) VIEW=$*)

views-top: $(TOP)/views/tceq_top.lef $(TOP)/views/tceq_top_ss.lib $(TOP)/views/tceq_top_tt.lib $(TOP)/views/tceq_top_ff.lib

# hand-off views of both levels, with the constraints by mode and the crossing table
HANDOFF := build/handoff
handoff: final-sc views-sc final-top views-top crossings
	mkdir -p $(HANDOFF)
	cp $(TOP)/final/final.gds $(HANDOFF)/tceq_top.gds
	cp $(TOP)/final/final.v $(HANDOFF)/tceq_top.v
	cp $(TOP)/views/tceq_top.lef $(TOP)/views/tceq_top_ss.lib $(TOP)/views/tceq_top_tt.lib $(TOP)/views/tceq_top_ff.lib $(HANDOFF)/
	cp $(TOP)/views/tceq_top.spef $(HANDOFF)/tceq_top.spef
	cp $(SC)/final/final.gds $(HANDOFF)/tceq_sc.gds
	cp $(SC)/final/final.v $(HANDOFF)/tceq_sc.v
	cp $(SC)/views/tceq_sc_ss.spef $(HANDOFF)/tceq_sc.spef
	cp $(SC)/views/tceq_sc.lef $(SC)/views/tceq_sc_ss.lib $(SC)/views/tceq_sc_tt.lib $(SC)/views/tceq_sc_ff.lib $(HANDOFF)/
	cp constraints/tceq_top.func.sdc constraints/tceq_top.shift.sdc constraints/tceq_sc.func.sdc constraints/tceq_sc.shift.sdc $(HANDOFF)/
	cp build/reports/crossings/top/table.txt $(HANDOFF)/crossings.txt

