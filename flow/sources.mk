# The file list is design.json's, so synthesis and signoff read the same RTL.
RTL_FILES ?= $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
  $(error design.json lists no RTL files)
endif
RTL_PATHS = $(abspath $(addprefix $(PROJECT_ROOT)/,$(filter-out /%,$(RTL_FILES))) $(filter /%,$(RTL_FILES)))
