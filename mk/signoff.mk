# Every level from a clean checkout to GDS, the sign-off command on each level, then the own checks

SIGNOFF_LOGS := build/signoff-logs

# Each step as TARGET:STEPS_BEFORE_IT, one at a time and in this order, since the top's sign-off takes
# most of the memory; the last three read the sign-off runs' data whatever their verdict
SIGNOFF_STEPS := synth-bank gds-bank:synth-bank views-bank:gds-bank signoff-bank:views-bank \
  synth-slice gds-slice:synth-slice,views-bank signoff-slice:gds-slice \
  scan-bank:gds-bank scan-slice:gds-slice xcheck slvt-bank:gds-bank slvt-slice:gds-slice \
  channel-gap:gds-slice utilization-bank:gds-bank \
  flat-timing clock-insertion ir-sum

.PHONY: signoff
signoff:
	@CHECK_JOBS=1 CHECK_LOGS=$(SIGNOFF_LOGS) scripts/run_checks.sh $(SIGNOFF_STEPS)
