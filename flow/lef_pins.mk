# The top's abstract keeps the outline and pins of the reviewed pin plan

LEF_PINS = $(PYTHON) scripts/lef_pins.py
LEF_PINS_REFERENCE = flow/peq_slice/pins_release_2_0.csv
LEF_PINS_LEF ?= $(HANDOFF_DIR)/lef/peq_slice.lef

.PHONY: lef-pins lef-pins-reference lef-pins-self-test

# Compare the hand-off abstract with the pin plan of release 2.0
lef-pins: $(LEF_PINS_LEF)
	@echo "== pins of $(LEF_PINS_LEF) against the pin plan of release 2.0"
	@$(LEF_PINS) $(LEF_PINS_LEF) --macro peq_slice --compare $(LEF_PINS_REFERENCE)

# Write the reference from a reviewed abstract (LEF=...)
lef-pins-reference:
	@test -n "$(LEF)" || { echo "lef pins: give the released abstract as LEF=..."; exit 1; }
	@$(LEF_PINS) $(LEF) --macro peq_slice --write $(LEF_PINS_REFERENCE)

# A pin two tracks off must fail
lef-pins-self-test:
	@echo "== self-test: lef pins on moved.lef"
	@$(LEF_PINS) tests/cases/lef_pins/block.lef --macro block --compare tests/cases/lef_pins/reference.csv
	@if $(LEF_PINS) tests/cases/lef_pins/moved.lef --macro block --compare tests/cases/lef_pins/reference.csv; then \
	  echo "self-test: lef pins passed moved.lef"; exit 1; fi
	@echo "self-test: lef pins passed"
