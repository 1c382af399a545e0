# ECO 1: STATUS shows the port aligned only while all four lanes are locked
ECO1 := eco/eco1
ECO1_SRC := build/eco1

# patched copies of the RTL and the testbench; rtl/ and tb/ stay as released
ECO1_PATCHES := $(ECO1)/port_regs.patch $(ECO1)/tb.patch
ECO1_ORIGINALS := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/files.f))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/patched.txt
$(ECO1_SRC)/patched.txt: $(ECO1_PATCHES) $(ECO1_ORIGINALS)
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch --no-backup-if-mismatch -d $(ECO1_SRC) -p1 < $$patch || exit 1; \
	done > $@.part
	sed -e 's#^rtl/#$(ECO1_SRC)/rtl/#' -e 's#^tb/#$(ECO1_SRC)/tb/#' $(ECO1_SRC)/tb/files.f > $(ECO1_SRC)/files.f
	@mv $@.part $@
