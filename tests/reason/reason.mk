# REASON
# The bench cases added with a release's fixes, one at a time, on benches
# built with the release before (the current RTL with a patch applied), at
# 16 banks and at 20 (18 for a case that needs it). Each must fail there
# with the text listed. The patches
# are written by tests/reason/write_patch.sh.
REASON = $(FCSA_BUILD)/reason
REASON_JOBS ?= 7

# Release 1.3's cases on release 1.2's RTL
REASON_12_PATCH = tests/reason/release-1.2.patch
REASON_12_CASES_16 = \
  order:early_end_first:SEQ_ID+30+SEQ_CNT+0,+40+bytes)+never+came \
  order:early_end_last:SEQ_ID+32+SEQ_CNT+0,+40+bytes)+never+came \
  quota:held_slot:SEQ_ID+31+SEQ_CNT+0,+2136+bytes)+never+came \
  linkreset:cut_after_data:frame+cut+on+the+link,+LR+at+its+SOF,+1+cycles+held:+TX_FRAMES \
  linkreset:cut_answer:never+sent+responder+frame \
  order:reset_clocks:inside+a+full+reset \
  order:notice_wait:port+0+held+with+notices+waiting \
  order:ports_order:release+out+of+completion+order
REASON_12_CASES_20 = \
  order:granule_tails:frame+of+4+bytes+on+emu_rx \
  order:ports_order:release+out+of+completion+order

# Release 1.4's cases on release 1.3's RTL
REASON_13_PATCH = tests/reason/release-1.3.patch
REASON_13_CASES_16 = \
  quota:long_gap:POOL_DROPS[0]+reads+1+as+the+second+frame+starts \
  order:notice_flood:40+notices+waiting+for+the+emulator:+port+0+dropped \
  order:abort_burst:during+the+abort+walk+of+24+exchanges:+port+0+dropped \
  linkreset:split_frames:holds+two+emulator+frames
REASON_13_CASES_18 = \
  order:grant_wait:as+bad+while+its+bursts+waited+for+their+grants
REASON_13_CASES_20 = \
  order:notice_flood:40+notices+waiting+for+the+emulator:+port+0+dropped \
  order:abort_burst:during+the+abort+walk+of+24+exchanges:+port+0+dropped \
  order:grant_wait:as+bad+while+its+bursts+waited+for+their+grants

# Release 1.5's cases on release 1.4's RTL
REASON_14_PATCH = tests/reason/release-1.4.patch
REASON_14_CASES_16 = \
  order:logo_refused:port+0+refused+12+frames+for+want+of+an+exchange+index \
  order:logo_parked:out-of-order+sequence+after+a+LOGO+ended+exchanges+with+parked+frames \
  minframes:line_rate_single:one-frame+sequences+at+the+line+rate+on+every+port:+8+ports+dropped \
  minframes:line_rate_open:64+exchanges+opened+by+one-frame+first+sequences \
  quota:group_full:as+bad+with+256+granules+of+port+0+staged \
  quota:oldest_wrap:sequence+on+port+0+index+2 \
  linkreset:cut_at_sof:emulator+frames+taken+as
REASON_14_CASES_20 = \
  order:logo_refused:port+0+refused+12+frames+for+want+of+an+exchange+index \
  order:logo_parked:out-of-order+sequence+after+a+LOGO+ended+exchanges+with+parked+frames \
  minframes:line_rate_single:one-frame+sequences+at+the+line+rate+on+every+port:+8+ports+dropped \
  minframes:line_rate_open:64+exchanges+opened+by+one-frame+first+sequences \
  quota:group_full:as+bad+with+256+granules+of+port+0+staged \
  quota:oldest_wrap:sequence+on+port+0+index+2 \
  linkreset:cut_at_sof:emulator+frames+taken+as

# Cases added after release 1.5, on release 1.5's RTL
REASON_15_PATCH = tests/reason/release-1.5.patch
REASON_15_CASES_16 = \
  quota:pair_drift:250+granules+of+port+1+staged:+7+ports+dropped+21+frames+as+bad
REASON_15_CASES_20 = \
  quota:pair_drift:248+granules+of+port+1+staged:+7+ports+dropped+14+frames+as+bad

# $(call reason_bench,FOLDER)
# The releases before have no free-row counts, which a probe of the pool's
# groups reads, so their benches are built without it.
reason_bench = cd $(1)/source && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(NUM_CORES) -CFLAGS -O0 +define+FCSA_NO_GROUP_PROBE --top-module fcsa_tb -Mdir $(1)/obj -o fcsa_tb \
  -F tb/files.f > $(1)/verilate.log 2>&1 || { tail -20 $(1)/verilate.log; exit 1; }

# $(call reason_set,RELEASE,PATCH,BANKS,CASES)
define reason_set
sh tests/reason/source.sh $(REASON)/$(1)-$(3)/source $(2) $(3)
$(call reason_bench,$(REASON)/$(1)-$(3))
python3 tests/reason/reason.py --label "reason on release $(1), $(3) banks" --binary $(REASON)/$(1)-$(3)/obj/fcsa_tb \
  --logs $(REASON)/$(1)-$(3)/logs --jobs $(REASON_JOBS) $(foreach case,$(4),'$(case)')
endef

.PHONY: reason reason-1.2 reason-1.3 reason-1.4 reason-1.5
reason: reason-1.2 reason-1.3 reason-1.4 reason-1.5

reason-1.2:
	$(call reason_set,1.2,$(REASON_12_PATCH),16,$(REASON_12_CASES_16))
	$(call reason_set,1.2,$(REASON_12_PATCH),20,$(REASON_12_CASES_20))

reason-1.3:
	$(call reason_set,1.3,$(REASON_13_PATCH),16,$(REASON_13_CASES_16))
	$(call reason_set,1.3,$(REASON_13_PATCH),18,$(REASON_13_CASES_18))
	$(call reason_set,1.3,$(REASON_13_PATCH),20,$(REASON_13_CASES_20))

reason-1.4:
	$(call reason_set,1.4,$(REASON_14_PATCH),16,$(REASON_14_CASES_16))
	$(call reason_set,1.4,$(REASON_14_PATCH),20,$(REASON_14_CASES_20))

reason-1.5:
	$(call reason_set,1.5,$(REASON_15_PATCH),16,$(REASON_15_CASES_16))
	$(call reason_set,1.5,$(REASON_15_PATCH),20,$(REASON_15_CASES_20))
