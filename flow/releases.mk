# Release tags, set from the table of releases in the release notes

RELEASE_NOTES := doc/release_notes.rst

# A copy of the repository carries no tags, so they are set again from the one table that lists the
# release commits. Every row is checked before any tag is set, so a bad row leaves the tags as they were.
.PHONY: tags
tags:
	@rows=$$(awk '/^Releases$$/ { section = 1; next } \
	  section && /^=+ / { rules++; if (rules == 3) exit; next } \
	  section && rules == 2 && !/^ / { print $$1, $$2 }' $(RELEASE_NOTES)); \
	if [ -z "$$rows" ]; then echo "tags: no table of releases in $(RELEASE_NOTES)"; exit 1; fi; \
	echo "$$rows" | while read -r tag commit; do \
	  case "$$tag" in release-[0-9]*.[0-9]*) ;; *) echo "tags: $(RELEASE_NOTES) row '$$tag $$commit' names no release"; exit 1;; esac; \
	  if ! git rev-parse -q --verify "$$commit^{commit}" > /dev/null || [ "$$(git rev-parse "$$commit")" != "$$commit" ]; then \
	    echo "tags: $$tag names $$commit, which is not a full commit hash of this repository"; exit 1; fi; \
	done || exit 1; \
	echo "$$rows" | while read -r tag commit; do git tag -f "$$tag" "$$commit" || exit 1; done
	@git tag -l 'release-*' --format='%(refname:short) %(objectname)'
