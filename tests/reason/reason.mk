# REASON
# The bench cases added with release 1.3's fixes, one at a time, on benches
# built with release 1.2's RTL (the current RTL with the patch below
# applied), at 16 banks and at 20. Each must fail there with the text listed.
# The patch is written by tests/reason/write_patch.sh.
REASON = $(FCSA_BUILD)/reason
REASON_PATCH = tests/reason/release-1.2.patch
REASON_CASES_16 = \
  order:early_end_first:SEQ_ID+30+SEQ_CNT+0,+40+bytes)+never+came \
  order:early_end_last:SEQ_ID+32+SEQ_CNT+0,+40+bytes)+never+came \
  quota:held_slot:SEQ_ID+31+SEQ_CNT+0,+2136+bytes)+never+came \
  linkreset:cut_after_data:frame+cut+on+the+link,+LR+at+its+SOF,+1+cycles+held:+TX_FRAMES \
  linkreset:cut_answer:never+sent+responder+frame \
  order:reset_clocks:inside+a+full+reset \
  order:notice_wait:port+0+held+with+notices+waiting \
  order:ports_order:release+out+of+completion+order
REASON_CASES_20 = \
  order:granule_tails:frame+of+4+bytes+on+emu_rx \
  order:ports_order:release+out+of+completion+order
REASON_JOBS ?= 7

# $(call reason_bench,FOLDER)
reason_bench = cd $(1)/source && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(NUM_CORES) -CFLAGS -O0 --top-module fcsa_tb -Mdir $(1)/obj -o fcsa_tb \
  -F tb/files.f > $(1)/verilate.log 2>&1 || { tail -20 $(1)/verilate.log; exit 1; }

.PHONY: reason
reason:
	sh tests/reason/source.sh $(REASON)/banks16/source $(REASON_PATCH)
	sh tests/reason/source.sh $(REASON)/banks20/source $(REASON_PATCH) 20
	@# The cases run for seconds, so the benches are built without optimization.
	$(call reason_bench,$(REASON)/banks16)
	$(call reason_bench,$(REASON)/banks20)
	python3 tests/reason/reason.py --label "reason, 16 banks" --binary $(REASON)/banks16/obj/fcsa_tb \
	  --logs $(REASON)/banks16/logs --jobs $(REASON_JOBS) $(foreach case,$(REASON_CASES_16),'$(case)')
	python3 tests/reason/reason.py --label "reason, 20 banks" --binary $(REASON)/banks20/obj/fcsa_tb \
	  --logs $(REASON)/banks20/logs --jobs $(REASON_JOBS) $(foreach case,$(REASON_CASES_20),'$(case)')
