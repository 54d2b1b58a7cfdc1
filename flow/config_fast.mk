# Layout settings of the 1.12 GHz speed grade: the base's, with the grade's constraints

include $(dir $(DESIGN_CONFIG))config.mk

export SDC_FILE = $(FLOW_DIR)/layout_fast.sdc

# The clock tree hook reads the constraints again under this name, since the flow unsets SDC_FILE by then
export LAYOUT_SDC_FILE = $(FLOW_DIR)/layout_fast.sdc
