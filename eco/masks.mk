# Mask list of a metal-only ECO: the layers whose shapes differ between the
# released GDS and the ECO's, which fails when any base layer differs

MASK_BEFORE ?= $(BUILD)/flow/final.gds
MASK_AFTER ?= $(BUILD)/eco/flow/final.gds
MASK_REPORT ?= $(BUILD)/eco/flow/reports/mask_list.txt
MASK_TEST_DIR := $(BUILD)/masks/test
MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py --platform $(PLATFORM_DIR) --layer-map eco/mask_layers.map --top $(TOP)
MASK_CASES = $(PYTHON_EXE) tests/cases/mask_gds.py

.PHONY: mask-list mask-list-test mask-list-moved

mask-list:
	$(MASK_LIST) $(MASK_BEFORE) $(MASK_AFTER) --report $(MASK_REPORT)

# case name, after file, expected exit, line the report must hold, and the before file if not before.gds
mask_case = status=0; $(MASK_LIST) $(MASK_TEST_DIR)/$(or $(5),before.gds) $(2) > $(MASK_TEST_DIR)/$(1).txt 2>&1 || status=$$?; \
    if [ $$status -ne $(3) ] || ! grep -q "$(4)" $(MASK_TEST_DIR)/$(1).txt; then \
        cat $(MASK_TEST_DIR)/$(1).txt; echo "mask-list-test: $(1) gave exit $$status, expected $(3)"; exit 1; \
    fi; echo "mask-list-test: $(1) exit $$status as expected"
mask_figure = grep -q "$(2)" $(MASK_TEST_DIR)/$(1).txt \
    || { echo "mask-list-test: $(1) lacks '$(2)'"; exit 1; }

# The small block has four inverters and a via on the kit's layer numbers,
# and its nested form holds the inverters in a row cell.
# The metal case moves an M2 wire with its pin and label and adds a via whose
# M1 and M2 pads lie on existing wires, so only V1 and M2 need masks. The
# split case cuts shapes in two with the same outline, which changes no mask.
mask-list-test:
	rm -rf $(MASK_TEST_DIR)
	$(MASK_CASES) cases --out $(MASK_TEST_DIR)
	@$(MASK_LIST) --layer-classes > $(MASK_TEST_DIR)/classes.txt
	@$(call mask_figure,classes,^M1  *drawing  *19/0  *metal mask )
	@$(call mask_figure,classes,^M1  *pin  *19/251  *metal pin )
	@$(call mask_figure,classes,^M9  *label  *90/2  *metal label )
	@$(call mask_figure,classes,^V1  *drawing  *21/0  *metal mask )
	@$(call mask_figure,classes,^V8  *drawing  *85/0  *metal mask )
	@$(call mask_figure,classes,^V9  *drawing  *95/0  *base )
	@$(call mask_figure,classes,^V0  *drawing  *18/0  *base )
	@$(call mask_figure,classes,^LIG  *drawing  *16/0  *base )
	@$(call mask_figure,classes,^LISD  *drawing  *17/0  *base )
	@$(call mask_figure,classes,^Gate  *drawing  *7/0  *base )
	@$(call mask_figure,classes,^GCut  *drawing  *10/0  *base )
	@$(call mask_figure,classes,^BOUNDARY  *drawing  *100/0  *base )
	@$(call mask_figure,classes,^PLACEMENT_BLK  *-  *31/0  *base  *mask_layers.map$$)
	@$(call mask_case,same,$(MASK_TEST_DIR)/same.gds,0,^PASS: no layer differs; no mask to make$$)
	@$(call mask_figure,same,^Gate  *drawing  *7/0  *base  *4  *4  *no )
	@$(call mask_case,metal,$(MASK_TEST_DIR)/metal.gds,0,^PASS: no base layer differs; 2 metal mask layers to make: V1 M2$$)
	@$(call mask_figure,metal,^M2  *drawing  *20/0  *metal mask  *3  *4  *yes  *0.4  *2  *0$$)
	@$(call mask_figure,metal,^V1  *drawing  *21/0  *metal mask  *1  *2  *yes  *0.0036  *1  *0$$)
	@$(call mask_figure,metal,^M1  *drawing  *19/0  *metal mask  *6  *7  *no )
	@$(call mask_figure,metal,^Metal pin.*: M2 label 20/2$(comma) M2 pin 20/251$$)
	@$(call mask_case,split,$(MASK_TEST_DIR)/split.gds,0,^PASS: no layer differs; no mask to make$$)
	@$(call mask_figure,split,^cells: 3 before$(comma) 3 after$(comma) 0 present in both with different content$$)
	@$(call mask_case,shape,$(MASK_TEST_DIR)/shape.gds,1,^FAIL: 1 base layer differs: Gate drawing 7/0$$)
	@$(call mask_figure,shape,^Gate  *drawing  *7/0  *base  *4  *4  *yes  *0.02  *2  *0$$)
	@$(call mask_case,cell,$(MASK_TEST_DIR)/cell.gds,1,^FAIL: 1 base layer differs: Gate drawing 7/0$$)
	@$(call mask_figure,cell,^cells: 3 before$(comma) 3 after$(comma) 1 present in both with different content$$)
	@$(call mask_figure,cell,^Gate  *drawing  *7/0  *base  *4  *4  *yes  *0.08  *8  *0$$)
	@$(call mask_case,nested_cell,$(MASK_TEST_DIR)/nested_cell.gds,1,^FAIL: 1 base layer differs: Gate drawing 7/0$$,nested_before.gds)
	@$(call mask_figure,nested_cell,^cells: 4 before$(comma) 4 after$(comma) 2 present in both with different content$$)
	@$(call mask_case,instance,$(MASK_TEST_DIR)/instance.gds,1,^FAIL: 9 base layers differ: well drawing 1/0$(comma) fin)
	@$(call mask_figure,instance,^  M1 drawing 19/0$$)
	@$(call mask_case,missing,$(MASK_TEST_DIR)/missing.gds,2,^ERROR: missing file .*missing.gds$$)
	@$(call mask_case,truncated,$(MASK_TEST_DIR)/truncated.gds,2,^ERROR: cannot read .*truncated.gds: Unexpected end-of-file)
	@$(call mask_case,not_gds,$(MASK_TEST_DIR)/not_gds.gds,2,^ERROR: cannot read .*not_gds.gds: not a GDS stream)
	@$(call mask_case,other_top,$(MASK_TEST_DIR)/other_top.gds,2,^ERROR: no cell rcal in .*other_top.gds (top cells: blk)$$)
	@$(call mask_case,unknown_layer,$(MASK_TEST_DIR)/unknown_layer.gds,2,^ERROR: layers 63/0 have no name)
	@$(call mask_case,dbu,$(MASK_TEST_DIR)/dbu.gds,2,^ERROR: database units differ)

# The released GDS against a copy with one gate shape of one instance moved
# by 10 nm, which must fail on that layer alone
mask-list-moved:
	mkdir -p $(MASK_TEST_DIR)
	$(MASK_CASES) move --gds $(MASK_BEFORE) --top $(TOP) --layer 7/0 --out $(MASK_TEST_DIR)/moved.gds
	@status=0; $(MASK_LIST) $(MASK_BEFORE) $(MASK_TEST_DIR)/moved.gds --report $(MASK_TEST_DIR)/moved.txt \
	    > /dev/null || status=$$?; tail -n 1 $(MASK_TEST_DIR)/moved.txt; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL: 1 base layer differs: Gate drawing 7/0$$" $(MASK_TEST_DIR)/moved.txt; then \
	        echo "mask-list-moved: exit $$status, expected 1 on Gate alone"; exit 1; fi
	rm -f $(MASK_TEST_DIR)/moved.gds
