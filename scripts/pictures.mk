# ============================================================================
# pictures.mk
# Floorplan picture for the documents
# ============================================================================

PICTURE_RUN ?= openroad -exit -no_splash -threads 4

.PHONY: floorplan-picture

floorplan-picture: doc/floorplan.png

# An old picture is removed first, so that a run that draws nothing fails.
doc/floorplan.png: $(FLOW)/final/$(TOP).def scripts/floorplan_image.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen FLOORPLAN_DEF=$< FLOORPLAN_PNG=$(abspath $@) \
	    $(PICTURE_RUN) scripts/floorplan_image.tcl > $(FLOW)/floorplan_picture.log 2>&1
	grep -E '^(Macros|Clock trunk|Supply pads|Spare groups|MISSING)' $(FLOW)/floorplan_picture.log
	test -s $@
