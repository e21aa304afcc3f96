# Unit benches, run from the repository root
BUILD ?= build
UNIT_BUILD ?= $(BUILD)/unit
UNIT_JOBS ?= 2
DECODER_VECTORS ?= tests/cases/decoder_vectors.txt

.PHONY: unit-decoder unit-decoder-fault

$(UNIT_BUILD)/decoder/ild_decoder_tb: rtl/ild_decoder.sv tests/unit/ild_decoder_tb.sv
	@mkdir -p $(UNIT_BUILD)/decoder
	verilator --binary --timing -Wno-fatal --build-jobs $(UNIT_JOBS) --top-module ild_decoder_tb \
	  --Mdir $(UNIT_BUILD)/decoder -o ild_decoder_tb rtl/ild_decoder.sv tests/unit/ild_decoder_tb.sv

unit-decoder: $(UNIT_BUILD)/decoder/ild_decoder_tb
	$(UNIT_BUILD)/decoder/ild_decoder_tb +vectors=$(DECODER_VECTORS)

# The bench must fail when the expected length of one fully valid short vector is changed in a copy
unit-decoder-fault: $(UNIT_BUILD)/decoder/ild_decoder_tb
	awk '!/^#/ && tolower($$2) == "7fff" && $$3 <= 8 && !done {$$4 = $$4 % 15 + 1; done = 1} {print}' \
	  $(DECODER_VECTORS) \
	  > $(UNIT_BUILD)/decoder/fault_vectors.txt
	@$(UNIT_BUILD)/decoder/ild_decoder_tb +vectors=$(UNIT_BUILD)/decoder/fault_vectors.txt \
	  > $(UNIT_BUILD)/decoder/fault.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -m 1 -A 1 '^line' $(UNIT_BUILD)/decoder/fault.log; then \
	    echo "unit-decoder-fault: the changed length was caught"; \
	  else \
	    echo "unit-decoder-fault: the changed length was not caught (exit $$status)"; exit 1; \
	  fi
