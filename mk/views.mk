# HAND-OFF VIEWS
# Netlist, abstract, parasitics and one timing view a corner.
views: $(FINAL_DB)
	$(call layout,views)
	$(foreach corner,slow fast,$(call layout,timing_view,VIEW_CORNER=$(corner),timing_view_$(corner)))
