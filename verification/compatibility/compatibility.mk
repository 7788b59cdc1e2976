# Ring compatibility of release 3.0 with 2.4: 2.4's bench runs on 3.0's RTL, the bits that 2.4 ignores on both
# releases, and 3.0's new commands and registers refused by 2.4

DWELL32_COMPATIBILITY_SOURCE ?= build/gannet_sfb_low_power/source
DWELL32_COMPATIBILITY_RTL ?= build/gannet_sfb_dwell32/source/rtl
DWELL32_COMPATIBILITY_OUT ?= build/gannet_sfb_dwell32/compatibility

# Build the default source trees first. Where one cannot be built the check still runs, and fails on what is
# missing, so that every part reports.
.PHONY: dwell32-compatibility
dwell32-compatibility:
	@status=0; \
	$(if $(filter build/gannet_sfb_low_power/source,$(DWELL32_COMPATIBILITY_SOURCE)), \
	  $(MAKE) --no-print-directory low-power-source || status=1;) \
	$(if $(filter build/gannet_sfb_dwell32/source/rtl,$(DWELL32_COMPATIBILITY_RTL)), \
	  $(MAKE) --no-print-directory dwell32-source || status=1;) \
	verification/compatibility/check_compatibility.sh $(DWELL32_COMPATIBILITY_SOURCE) $(DWELL32_COMPATIBILITY_RTL) \
	  $(DWELL32_COMPATIBILITY_OUT) $(LOW_POWER_DESIGN) || status=1; \
	exit $$status
