# ----------------------------------------------------------------------------
# pictures.mk    Layout pictures by unit and of route congestion
# ----------------------------------------------------------------------------

DETAIL_PICTURE_WIDTH ?= 800

picture_source = $(patsubst $(CURDIR)/%,%,$(abspath $(1)))
picture_tool   = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(DETAIL_PICTURE_WIDTH) \
                   $(PICTURE_TOOL) -threads $(NUM_CORES) -no_splash -no_init -exit

.PHONY: unit-picture congestion-picture

# ============================================================================
# Cells by unit
# ============================================================================
UNIT_DEF      ?= $(FINAL_DEF)
UNIT_LEFS     ?= $(PLATFORM_LEFS)
UNIT_PICTURE  ?= $(LAYOUT_BUILD)/edec_units.png

# The pictures draw what is built and build nothing, so a missing input
# stops them.
unit-picture:
	@test -f $(UNIT_DEF) || { echo "unit-picture: $(UNIT_DEF) is missing"; exit 1; }
	rm -f $(UNIT_PICTURE)
	PICTURE_LEFS="$(UNIT_LEFS)" PICTURE_DEF=$(UNIT_DEF) PICTURE_FILE=$(UNIT_PICTURE) \
	  PICTURE_TITLE="Cells by unit in $(call picture_source,$(UNIT_DEF))" \
	  $(picture_tool) $(CURDIR)/flow/unit_picture.tcl

# ============================================================================
# Global route congestion
# ============================================================================
CONGESTION_RESULTS  ?= $(LAYOUT_RESULTS)
CONGESTION_LEFS     ?= $(PLATFORM_LEFS)
CONGESTION_PICTURE  ?= $(LAYOUT_BUILD)/edec_congestion.png

# The layout tool writes the global-routed design as DEF and its gcell
# capacity and usage as a table, beside the picture, for the picture tool.
CONGESTION_DB        = $(CONGESTION_RESULTS)/5_1_grt.odb
CONGESTION_DATA      = $(basename $(CONGESTION_PICTURE))

congestion-picture:
	@test -f $(CONGESTION_DB) || { echo "congestion-picture: $(CONGESTION_DB) is missing"; exit 1; }
	rm -f $(CONGESTION_PICTURE) $(CONGESTION_DATA).def $(CONGESTION_DATA).gcells
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DEF=$(CONGESTION_DATA).def \
	  CONGESTION_GCELLS=$(CONGESTION_DATA).gcells \
	  $(LAYOUT_TOOL) -threads $(NUM_CORES) -no_splash -no_init -exit $(CURDIR)/flow/congestion_picture.tcl
	PICTURE_LEFS="$(CONGESTION_LEFS)" CONGESTION_DEF=$(CONGESTION_DATA).def \
	  CONGESTION_GCELLS=$(CONGESTION_DATA).gcells PICTURE_FILE=$(CONGESTION_PICTURE) \
	  PICTURE_TITLE="Global route of $(call picture_source,$(CONGESTION_DB))" \
	  $(picture_tool) $(CURDIR)/flow/congestion_picture.tcl
