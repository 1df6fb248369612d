ECO := $(VTI_ROOT)/build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_PATCH := $(VTI_ROOT)/eco/feedback_enable.patch
ECO_CONFIG := signoff/vti_feedback_enable.toml

.PHONY: eco-src eco-bench eco-mutants

# patched copy of the RTL, bench and reference model
$(ECO_STAMPS)/src: stamp-always
	$(call content_stamp,$(ECO_PATCH) $(sort $(wildcard $(VTI_ROOT)/rtl/*.sv $(VTI_ROOT)/tb/*.sv $(VTI_ROOT)/tb/models/*.sv $(VTI_ROOT)/model/*.py)))

$(ECO)/src/.done: $(ECO_STAMPS)/src
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(VTI_ROOT)/rtl $(VTI_ROOT)/tb $(VTI_ROOT)/model $(ECO)/src/
	cd $(ECO)/src && patch -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

eco-src: $(ECO)/src/.done

eco-bench: $(ECO)/src/.done $(PLATFORM_DIR)/.done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/eco_bench

eco-mutants: $(ECO)/src/.done $(PLATFORM_DIR)/.done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/eco_mutants
