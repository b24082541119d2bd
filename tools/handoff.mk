TILE_VIEWS = $(BUILD)/tile/views
# the floorplan's M7 pattern, left open in the abstract for the chip's buses: the middle 1.728 um of every 5.184 um
tile_KEEP_FREE = M7,5.184,1.728,1.728

# The hand-off views time the inputs of a gate one at a time, as sign-off does: each session reads
# tools/view_timing.tcl in place of the flow's parasitics script, and its log must show it.
VIEW_TIMING = LAYER_PARASITICS_FILE=$(CURDIR)/tools/view_timing.tcl
view_timing_read = grep -q '^source .*/tools/view_timing.tcl' $(BUILD)/$(1)/flow/logs/asap7/$(1)/base/generate_abstract.log

# views of a level that holds partitions, one corner a session as the channel's
# The final stage is copied under a name of its own so that its constraints can be read without set_driving_cell.
# The flow's typical corner lists no partition view, so that session gets the channel's typical view on the command
# line; slow and fast read the partition views that the level's flow reads.
define partition_views
$(2)/$(3)_fast.lib: $$($(1)_RESULTS)/6_final.odb $(CHANNEL_VIEWS)/awg_channel_fast.lib scripts/abstract_pin_windows.py \
  tools/view_timing.tcl
	cp $$< $$($(1)_RESULTS)/6_final_view.odb
	grep -q set_driving_cell $$($(1)_RESULTS)/6_final.sdc
	sed '/set_driving_cell/d' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_RESULTS)/6_final_view.sdc
	! grep -q set_driving_cell $$($(1)_RESULTS)/6_final_view.sdc
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final_view.spef
	rm -f $$(foreach corner,slow typical fast,$$($(1)_RESULTS)/$(3)_$$(corner).lib)
	$$(call orfs,$(1)) ABSTRACT_SOURCE=6_final_view $(VIEW_TIMING) CORNERS=slow do-generate_abstract
	$$(call view_timing_read,$(1))
	$$(call orfs,$(1)) ABSTRACT_SOURCE=6_final_view $(VIEW_TIMING) CORNERS=typical \
	  TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(SRAM_LIBS) $(abspath $(CHANNEL_VIEWS)/awg_channel_typical.lib)' \
	  do-generate_abstract
	grep -q 'read_liberty -corner typical .*/awg_channel_typical.lib' $(BUILD)/$(1)/flow/logs/asap7/$(1)/base/generate_abstract.log
	$$(call view_timing_read,$(1))
	$$(call orfs,$(1)) ABSTRACT_SOURCE=6_final_view $(VIEW_TIMING) CORNERS=fast do-generate_abstract
	$$(call view_timing_read,$(1))
	mkdir -p $(2)
	python3 scripts/abstract_pin_windows.py --lef $$($(1)_RESULTS)/$(3).lef --out $(2)/$(3).lef --margin 0.15 \
	  $$(foreach stripes,$$($(1)_KEEP_FREE),--keep-free $$(stripes))
	cp $$(foreach corner,slow typical fast,$$($(1)_RESULTS)/$(3)_$$(corner).lib) $(2)

.PHONY: $(1)-views
$(1)-views: $(2)/$(3)_fast.lib
endef
$(eval $(call partition_views,tile,$(TILE_VIEWS),gittern_tile))
