# FORMAL
# The elastic FIFO's overwrite proof on its gated RTL, and the same checks on a variant whose
# entry enable is registered a cycle ahead, which must fail. The RTL's assertions skip time zero
# with $time, which Yosys cannot read, so the copy drops that clause and starts from reset.
FORMAL_OUT = build/formal
FORMAL_SOURCES = $(FORMAL_OUT)/src

.PHONY: formal
formal:
	rm -rf $(FORMAL_OUT)
	mkdir -p $(FORMAL_SOURCES)/late_enable
	cp rtl/mpa_pkg.sv rtl/mpa_clock_gate.sv rtl/mpa_sync2.sv rtl/fifo_reset_seq.sv $(FORMAL_SOURCES)
	cp tests/formal/raw_reset.v tests/formal/elastic_fifo_check.sv $(FORMAL_SOURCES)
	cp tests/formal/elastic_fifo.sby $(FORMAL_OUT)
	sed 's/ disable iff (\$$time == 0)//' rtl/elastic_fifo.sv > $(FORMAL_SOURCES)/elastic_fifo.sv
	test "$$(grep -c 'assert property' $(FORMAL_SOURCES)/elastic_fifo.sv)" = 2
	! grep -q '\$$time' $(FORMAL_SOURCES)/elastic_fifo.sv
	cd $(FORMAL_SOURCES) && patch --fuzz=0 --quiet -o late_enable/elastic_fifo.sv elastic_fifo.sv $(CURDIR)/tests/formal/elastic_fifo_late_enable.patch
	cd $(FORMAL_OUT) && sby -f elastic_fifo.sby
	grep -q 'failed assertion .*no_entry_overwrite' $(FORMAL_OUT)/elastic_fifo_late_enable/logfile.txt
	@echo "formal: PASS overwrite proof on the gated elastic FIFO; late entry enable fails as expected"
