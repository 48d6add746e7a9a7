# Release 2.0 revision (shimoni_eco2): FADE_COUNT as a functional ECO on the
# production revision's routed layout, included by the Makefile.

ECO2_SOURCE = build/eco2/source

.PHONY: eco2-source

# The frozen RTL, model, cases and testbench, copied and patched. The
# revision's cases are generated again by the patched generator.
eco2-source:
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb model tests design.json $(ECO2_SOURCE)/
	patch -s -p1 -d $(ECO2_SOURCE) < eco/fade_count.patch
	cd $(ECO2_SOURCE) && python3 tests/generate_cases.py > /dev/null
