# ==============================================================================
# masks.mk
# Release 3.1: drawn layers against release 3.0
# ==============================================================================
# Release 3.1 may change the masks of the fix layers alone, and a difference
# on any other drawn layer of its GDS against release 3.0 fails the check.

ECO_FIX_LAYERS ?= V1,M2,V2,M3,V3,M4,V4,M5
MASK_THREADS     ?= 4
MASK_CASES       := build/verify/masks

MASK_DIFF = klayout -zz -r checks/mask_diff.py -rd allowed=$(ECO_FIX_LAYERS) -rd threads=$(MASK_THREADS)

.PHONY: check-masks check-masks-bad

check-masks: $(ECO_FLOW)/7_final.gds $(FLOW)/6_final.gds
	$(MASK_DIFF) -rd before=$(FLOW)/6_final.gds -rd after=$(ECO_FLOW)/7_final.gds -rd report=$(ECO_FLOW)/masks.tsv

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# Copies of the release 3.0 GDS with one rectangle of 0.072 um by 0.504 um
# added at the top. M1 stands for the base layers, since the V1 vias of the fix
# carry an M1 enclosure and are the likeliest way for a fix to reach it. The
# rectangle goes to the first spot along the outline's diagonal where it
# touches no shape of its layer, so that the mask changes for certain.

# python3 -c "$$MASK_RECT_SCRIPT" GDS_IN LAYER DATATYPE GDS_OUT
define MASK_RECT_SCRIPT
import sys
import klayout.db as db

source, target = sys.argv[1], sys.argv[4]
layer, datatype = int(sys.argv[2]), int(sys.argv[3])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.layer(layer, datatype)
outline = top.bbox()
width, height = round(0.072 / layout.dbu), round(0.504 / layout.dbu)

for step in range(10, 990):
    x = outline.left + outline.width() * step // 1000
    y = outline.bottom + outline.height() * step // 1000
    rectangle = db.Box(x, y, x + width, y + height)
    if top.begin_shapes_rec_touching(index, rectangle).at_end():
        break
else:
    print('mask case: no free spot on %d/%d' % (layer, datatype))
    sys.exit(1)

top.shapes(index).insert(rectangle)
layout.write(target)
print('mask case: rectangle %s um on %d/%d in %s' % (rectangle.to_dtype(layout.dbu), layer, datatype, target))
endef
export MASK_RECT_SCRIPT

$(MASK_CASES)/m1_rect.gds: $(FLOW)/6_final.gds
	@mkdir -p $(@D)
	@python3 -c "$$MASK_RECT_SCRIPT" $< 19 0 $@

$(MASK_CASES)/m2_rect.gds: $(FLOW)/6_final.gds
	@mkdir -p $(@D)
	@python3 -c "$$MASK_RECT_SCRIPT" $< 20 0 $@

# The M1 case must fail on M1 alone, and the M2 case must pass with M2 as the
# only layer that differs.
check-masks-bad: $(MASK_CASES)/m1_rect.gds $(MASK_CASES)/m2_rect.gds
	@if $(MASK_DIFF) -rd before=$(FLOW)/6_final.gds -rd after=$(MASK_CASES)/m1_rect.gds \
	    -rd report=$(MASK_CASES)/m1_rect.tsv > $(MASK_CASES)/m1_rect.out 2>&1; then \
	    echo "check-masks-bad: the check passed on the M1 rectangle"; tail -n 5 $(MASK_CASES)/m1_rect.out; exit 1; fi
	@grep "^FAIL: layer M1 (19/0) differs" $(MASK_CASES)/m1_rect.out
	@grep -q "^mask diff: layers that differ: M1$$" $(MASK_CASES)/m1_rect.out \
	    || { echo "check-masks-bad: the M1 case differs on more than M1"; tail -n 5 $(MASK_CASES)/m1_rect.out; exit 1; }
	@$(MASK_DIFF) -rd before=$(FLOW)/6_final.gds -rd after=$(MASK_CASES)/m2_rect.gds \
	    -rd report=$(MASK_CASES)/m2_rect.tsv > $(MASK_CASES)/m2_rect.out 2>&1 \
	    || { echo "check-masks-bad: the M2 case failed"; tail -n 5 $(MASK_CASES)/m2_rect.out; exit 1; }
	@grep -q "^mask diff: layers that differ: M2$$" $(MASK_CASES)/m2_rect.out \
	    || { echo "check-masks-bad: the M2 case does not differ on M2 alone"; tail -n 5 $(MASK_CASES)/m2_rect.out; exit 1; }
	@grep "differs over" $(MASK_CASES)/m2_rect.out
	@echo "check-masks-bad: the mask check failed on a rectangle on M1 and passed on a rectangle on M2"
