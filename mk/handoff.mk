# HAND-OFF VIEWS
# What chip integration takes for each level: layout, netlist, parasitics and constraints, and for the
# partition the abstract and the timing views that the top was built with. The constraints keep their
# folder, since each mode's file reads the others from there.
HANDOFF := build/handoff

.PHONY: handoff
handoff: build/l1d_part/8_final.gds build/l1d_top/8_final.gds build/l1d_top/abstract/source.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/l1d_part $(HANDOFF)/l1d_top
	for level in l1d_part l1d_top; do \
	    cp build/$$level/8_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp build/$$level/8_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp build/$$level/8_final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp build/$$level/8_final.def $(HANDOFF)/$$level/$$level.def; \
	done
	cp build/l1d_top/abstract/l1d_part.lef build/l1d_top/abstract/l1d_part_*.lib $(HANDOFF)/l1d_part/
	mkdir -p $(HANDOFF)/constraints
	cp -r constraints/common constraints/l1d_part.*.sdc constraints/l1d_top.*.sdc $(HANDOFF)/constraints/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
