# Content stamps (R3-12): each committed input of a stage is stood in for by
# build/.hash/PATH.sha, its SHA-256, which is rewritten only when the content changes. A fresh
# checkout over a restored build/ gives every source a new date but leaves the stamps as they
# were, so only stages whose inputs' content changed run again. Files under build/ and kit
# files (absolute paths) keep their own dates. GNU make checks a target's date again after its
# recipe, so a stamp that was not rewritten does not make its dependants out of date.

HASH_DIR := build/.hash

# hashed: the stamps of a list of inputs; build/ files and absolute paths pass as they are
hashed = $(foreach f,$(1),$(if $(filter build/% /%,$(f)),$(f),$(HASH_DIR)/$(f).sha))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

.PHONY: FORCE
FORCE:
