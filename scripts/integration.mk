# Pin order and SRAM placement tables of the integration notes

INTEGRATION_DB ?= $(BUILD)/9_final.odb
INTEGRATION_OUT ?= doc
INTEGRATION_BUILD ?= build/integration
INTEGRATION_LOG := $(INTEGRATION_BUILD)/logs/integration_tables.log

.PHONY: integration-tables

# The database is checked here rather than made a prerequisite, because its
# rule would rerun the flow in build/flow
integration-tables: scripts/integration_tables.tcl flow/common.tcl
	@test -f $(INTEGRATION_DB) || { echo "integration-tables: FAIL, no database $(INTEGRATION_DB)"; exit 1; }
	@mkdir -p $(INTEGRATION_BUILD)/logs $(INTEGRATION_OUT)
	BUILD=$(INTEGRATION_BUILD) FLOW_CORNERS=slow INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_OUT=$(INTEGRATION_OUT) \
		$(OPENROAD) scripts/integration_tables.tcl > $(INTEGRATION_LOG) 2>&1; \
		status=$$?; grep '^integration-tables:\|^Error' $(INTEGRATION_LOG); exit $$status
