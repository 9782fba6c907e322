# Stage stamps
#
# A stamp holds the checksums of a stage's scripts and settings, read from the
# checkout, and is written again only when they change. A stage's database
# depends on its stamp and on the database of the stage before it, so a fresh
# checkout over a kept build folder redoes exactly the stages whose inputs
# changed, whatever the dates of the checked-out files. A build folder without
# stamps is built again from the start.

.PHONY: FORCE
FORCE:

# $(call stamp_rule,STAMP,FILES,SETTINGS): FILES relative to the checkout
# Each writer takes a file of its own, since make -j can run one stamp twice.
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; cd $(ROOT) && { sha256sum $(2) && echo 'settings: $(strip $(3))'; } > $$$$new || { rm -f $$$$new; exit 1; }; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv $$$$new $$@; echo "stamp: inputs of $$(@D)/$$(@F) changed"; fi
endef

stamp_files = $(patsubst $(ROOT)/%,%,$(1))
