# WHOLE SIGN-OFF
# Both levels to GDS, signoff on each and every own check. It takes hours,
# so CI never runs it.
.PHONY: signoff
signoff:
	scripts/signoff_all.sh
