MULTIPLIER_OUT ?= build/multiplier
MULTIPLIER_RTL = rtl/rgc_booth_multiplier.sv
MULTIPLIER_CHECK = tests/multiplier/check_multiplier.cpp
# Products of up to 2^30 operand pairs are checked exhaustively, wider ones at their corners and at random.
MULTIPLIER_EXHAUSTIVE_BITS ?= 30

# Every shape in the RTL, as A_WIDTH x B_WIDTH modulo 2^WIDTH
MULTIPLIER_SHAPES = \
  14x12w29 14x13w29 \
  15x16w32 17x14w32 \
  17x18w35 14x12w27 16x12w29 \
  17x16w34 18x16w34 \
  19x9w29 21x9w31 22x9w30

.PHONY: check-multipliers check-multipliers-fails

multiplier_width = $(word $(2),$(subst x, ,$(subst w, ,$(1))))

$(MULTIPLIER_OUT)/%/passed: $(MULTIPLIER_RTL) $(MULTIPLIER_CHECK) tests/multiplier.mk
	rm -rf $(MULTIPLIER_OUT)/$*
	mkdir -p $(MULTIPLIER_OUT)/$*
	verilator --cc --exe --build -O3 -Wno-fatal --top-module rgc_booth_multiplier -Mdir $(MULTIPLIER_OUT)/$*/obj \
	  -GA_WIDTH=$(call multiplier_width,$*,1) -GB_WIDTH=$(call multiplier_width,$*,2) -GWIDTH=$(call multiplier_width,$*,3) \
	  -CFLAGS "-O2 -DA_WIDTH=$(call multiplier_width,$*,1) -DB_WIDTH=$(call multiplier_width,$*,2) \
	  -DWIDTH=$(call multiplier_width,$*,3) -DEXHAUSTIVE_BITS=$(MULTIPLIER_EXHAUSTIVE_BITS)" \
	  $(MULTIPLIER_RTL) $(MULTIPLIER_CHECK) > $(MULTIPLIER_OUT)/$*/build.log 2>&1 \
	  || (tail -20 $(MULTIPLIER_OUT)/$*/build.log; exit 1)
	$(MULTIPLIER_OUT)/$*/obj/Vrgc_booth_multiplier | tee $(MULTIPLIER_OUT)/$*/check.log
	grep -q " 0 mismatches$$" $(MULTIPLIER_OUT)/$*/check.log
	touch $@

check-multipliers: $(foreach shape,$(MULTIPLIER_SHAPES),$(MULTIPLIER_OUT)/$(shape)/passed)
	echo "multipliers: $(words $(MULTIPLIER_SHAPES)) shapes passed"

# The copy drops the last digit's negation bit from the constant row, so a product with a negative top digit
# comes out short by 2^(B_WIDTH - 2) times the digit's weight.
check-multipliers-fails:
	rm -rf $(MULTIPLIER_OUT)/bad
	mkdir -p $(MULTIPLIER_OUT)/bad
	sed 's/CORRECTION | (WIDTH.(negative\[DIGITS-1\]) << (2 \* DIGITS - 2))/CORRECTION/' $(MULTIPLIER_RTL) \
	  > $(MULTIPLIER_OUT)/bad/rgc_booth_multiplier.sv
	! cmp -s $(MULTIPLIER_RTL) $(MULTIPLIER_OUT)/bad/rgc_booth_multiplier.sv
	verilator --cc --exe --build -O3 -Wno-fatal --top-module rgc_booth_multiplier -Mdir $(MULTIPLIER_OUT)/bad/obj \
	  -GA_WIDTH=14 -GB_WIDTH=12 -GWIDTH=29 -CFLAGS "-O2 -DA_WIDTH=14 -DB_WIDTH=12 -DWIDTH=29" \
	  $(MULTIPLIER_OUT)/bad/rgc_booth_multiplier.sv $(MULTIPLIER_CHECK) > $(MULTIPLIER_OUT)/bad/build.log 2>&1
	! $(MULTIPLIER_OUT)/bad/obj/Vrgc_booth_multiplier > $(MULTIPLIER_OUT)/bad/check.log
	grep "^mismatch: " $(MULTIPLIER_OUT)/bad/check.log | head -3
	grep " [1-9][0-9]* mismatches$$" $(MULTIPLIER_OUT)/bad/check.log
