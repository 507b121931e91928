.PHONY: handoff-1.4 handoff-views-low-power

# hand-off of release 1.4
# Release 1.4 replaces 1.3 in place, so its hand-off holds the files and names of 1.3's and, as 3.0's
# does, each level's final DEF and the bump table. The DEFs and the island and bump tables are copied and
# written first, so that the manifest lists them. The bump table is written only from a floorplan report
# whose feed points are those of the top's sign-off configuration. The pin tables are written under the
# 1.2 target's and product's names, as 1.3's are, because they must equal those of doc/pins/full byte
# for byte, and their order, layers and places are then compared with 1.1's, as for 1.3. No metal
# revision of 1.4 has been made, so it has no tables of used spares or changed masks.
HANDOFF_LOW_POWER ?= build/handoff_1.4
LOW_POWER_PIN_TABLES := doc/pins/full

handoff-1.4:
	$(MAKE) --no-print-directory gds-top-low-power
	$(MAKE) --no-print-directory handoff-views-low-power

handoff-views-low-power:
	@mkdir -p $(HANDOFF_LOW_POWER)/islands $(HANDOFF_LOW_POWER)/bumps $(HANDOFF_LOW_POWER)/rob_bank $(HANDOFF_LOW_POWER)/rob_top
	@for level in rob_bank rob_top; do \
		echo $(CELL_LEFS) | python3 flow/spares/islands.py $(LOW_POWER)/$$level/6_final.def $$level \
			$(LOW_POWER)/$$level/reports/spare_islands.txt $(HANDOFF_LOW_POWER)/islands 1.4 handoff-1.4 || exit 1; \
	done
	cp $(LOW_POWER_BANK)/6_final.def $(HANDOFF_LOW_POWER)/rob_bank/rob_bank.def
	cp $(LOW_POWER_TOP)/6_final.def $(HANDOFF_LOW_POWER)/rob_top/rob_top.def
	python3 flow/rob_top/bump_sources.py --check signoff/rob_top_low_power.toml $(LOW_POWER_TOP)/reports/bumps.csv
	python3 flow/handoff/bumps.py $(LOW_POWER_TOP)/reports/bumps.csv 1.4 handoff-1.4 $(HANDOFF_LOW_POWER)/bumps/rob_top.rst
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_LOW_POWER) HANDOFF_TOP=$(LOW_POWER_TOP) \
		HANDOFF_BANK=$(LOW_POWER_BANK) HANDOFF_RELEASE=1.4 HANDOFF_PRODUCT="full-size product, power at sustained load" \
		HANDOFF_PINS_PRODUCT="full-size product with spare islands" HANDOFF_CONFIG_SUFFIX=_low_power \
		HANDOFF_LIMITS_SUFFIX=_low_power HANDOFF_PINS_TARGET=handoff-1.2
	@status=0; \
	names=$$(ls $(LOW_POWER_PIN_TABLES) $(HANDOFF_LOW_POWER)/pins 2> /dev/null | grep '\.rst$$' | sort -u); \
	for name in $$names; do \
		if cmp -s $(LOW_POWER_PIN_TABLES)/$$name $(HANDOFF_LOW_POWER)/pins/$$name; then echo "$$name: equal to $(LOW_POWER_PIN_TABLES)"; \
		else echo "$$name: missing from or different in $(LOW_POWER_PIN_TABLES) or $(HANDOFF_LOW_POWER)/pins"; status=1; fi; \
	done; \
	test -n "$$names" && test $$status -eq 0
	python3 flow/handoff/pin_order.py doc/pins $(HANDOFF_LOW_POWER)/pins/*.rst
