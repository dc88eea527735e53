# LAYOUT PICTURE
# The picture reads the final DEF with the flow's own LEF list. A run built
# elsewhere is drawn with FLOW_BUILD=PATH and a PICTURE_TITLE of its name.

PYTHON_EXE    ?= python3
PICTURE_DEF   ?= $(FLOW_RESULTS)/6_final.def
PICTURE_PNG   ?= $(FLOW_ROOT)/runs/routed.png
PICTURE_TITLE ?= run $(FLOW_NAME)
PICTURE_WIDTH ?= 900

.PHONY: picture

picture:
	@test -f $(PICTURE_DEF) || { echo "picture: no DEF '$(PICTURE_DEF)'"; exit 1; }
	@lefs=$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*LEFS*: //p'); \
	test -n "$$lefs" || { echo "picture: no LEF list from the flow"; exit 1; }; \
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/layout_picture.py $(PICTURE_DEF) $(PICTURE_PNG) \
	  --title "$(PICTURE_TITLE)" --width $(PICTURE_WIDTH) $$(printf -- '--lef %s ' $$lefs)
