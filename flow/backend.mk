BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl
VIEW_DIR ?= build/views
export VIEW_DIR
export GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3

.PHONY: repair stitch hold cts grt route eco final gds views

repair: $(FLOW_DIR)/4_repair.odb
stitch: $(FLOW_DIR)/4_stitch.odb
hold: $(FLOW_DIR)/4_hold.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# a stage runs again only when the content of its inputs changes
$(FLOW_DIR)/4_repair.hash: $(FLOW_DIR)/4_place.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/repair.tcl

$(FLOW_DIR)/4_stitch.hash: $(FLOW_DIR)/4_cts.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/stitch.tcl

$(FLOW_DIR)/4_hold.hash: $(FLOW_DIR)/4_stitch.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/hold.tcl

$(FLOW_DIR)/4_cts.hash: $(FLOW_DIR)/4_repair.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/cts.tcl flow/clock_tree.tcl flow/clock_figures.tcl

$(FLOW_DIR)/5_1_grt.hash: $(FLOW_DIR)/4_hold.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/clock_route.tcl flow/grt.tcl

$(FLOW_DIR)/5_2_route.hash: $(FLOW_DIR)/5_1_grt.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/route.tcl

$(FLOW_DIR)/5_3_eco.hash: $(FLOW_DIR)/5_2_route.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/eco.tcl

$(FLOW_DIR)/6_final.hash: $(FLOW_DIR)/5_3_eco.odb FORCE
	@python3 flow/hash.py $@ $< $(BACKEND_COMMON) $(FLOW_SDC) flow/final.tcl

$(FLOW_DIR)/6_final.gds.hash: $(FLOW_DIR)/6_final.odb FORCE
	@python3 flow/hash.py $@ $(FLOW_DIR)/6_final.def flow/gds.py

$(VIEW_DIR)/views.hash: $(FLOW_DIR)/6_final.gds FORCE
	@python3 flow/hash.py $@ $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.v \
	    $(FLOW_DIR)/6_final.gds $(BACKEND_COMMON) $(FLOW_SDC) flow/views.tcl flow/views_sdc.tcl

# stages
$(FLOW_DIR)/4_repair.odb: $(FLOW_DIR)/4_repair.hash
	@$(call flow_openroad,repair,4_repair)

$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/4_stitch.hash
	@$(call flow_openroad,stitch,4_stitch)

$(FLOW_DIR)/4_hold.odb: $(FLOW_DIR)/4_hold.hash
	@$(call flow_openroad,hold,4_hold)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	@$(call flow_openroad,cts,4_cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.hash
	@$(call flow_openroad,grt,5_1_grt)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.hash
	@$(call flow_openroad,route,5_2_route)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.hash
	@$(call flow_openroad,eco,5_3_eco)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash
	@$(call flow_openroad,final,6_final)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.gds.hash
	@mkdir -p $(FLOW_LOGS); start=$$(date +%s); set -o pipefail; \
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def --out $@ 2>&1 | tee $(FLOW_LOGS)/6_gds.log; \
	status=$$?; echo "6_gds: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt; exit $$status

# hand-off views
views: $(VIEW_DIR)/views.hash
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	set -o pipefail; for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(FLOW_OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW_LOGS)/7_views_$$corner.log || exit 1; \
	    for mode in func shift; do \
	        VIEW_CORNER=$$corner VIEW_MODE=$$mode $(FLOW_OPENROAD) flow/views_sdc.tcl 2>&1 \
	            | tee $(FLOW_LOGS)/7_views_$${mode}_$$corner.log || exit 1; \
	    done; \
	done
	cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/hilltop_tc.gds
	cp $(FLOW_DIR)/6_final.v $(VIEW_DIR)/hilltop_tc.v
	cp $(FLOW_DIR)/6_final.spef $(VIEW_DIR)/hilltop_tc.spef
