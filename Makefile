# ===========================================================================
# Makefile  build and check targets of the lkc block
# ===========================================================================

PYTHON ?= python3
RTL     = $(sort $(wildcard rtl/*.sv))

.PHONY: check lock model-test twiddle clean

# Landing checks
check: lock model-test

lock:
	signoff validate signoff/lkc.limits.toml
	signoff validate signoff/lkc.toml
	signoff run signoff/lkc.toml --only lock --out build/signoff/lock

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# Generated RTL
twiddle:
	$(PYTHON) scripts/gen_twiddle.py rtl/lkc_twiddle_rom.sv

clean:
	rm -rf build/lkc build/signoff
