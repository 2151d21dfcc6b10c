# ASAP7 views for the flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_CACHE := build/platform/lib

# Unpack the standard-cell Liberty, because ABC reads no compressed file
PLATFORM_LIBS := $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_LIB_DIR)/asap7sc7p5t_*_$(vt)_*_nldm_2*.lib*))
PLATFORM_LIB_NAMES := $(sort $(patsubst %.gz,%,$(notdir $(PLATFORM_LIBS))))

$(LIB_CACHE)/.unpacked: $(PLATFORM_LIBS)
	@mkdir -p $(LIB_CACHE)
	@echo "unpacking $(words $(PLATFORM_LIB_NAMES)) Liberty files into $(LIB_CACHE)"
	@for file in $(PLATFORM_LIBS); do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) zcat $$file > $(LIB_CACHE)/$$name ;; *) cp $$file $(LIB_CACHE)/$$name ;; esac; \
	done
	@touch $@

# Tool versions enter every stage stamp
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | head -1) $(shell openroad -version 2>/dev/null | tail -1)

export FLOW_HOME PLATFORM_DIR LIB_CACHE
