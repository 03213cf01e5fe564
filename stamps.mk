# Content stamps of the project's files

STAMPS ?= build/stamps

# $(call stamp,FILES): the stamp of each file, for use as a prerequisite
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# A stamp is written again only when the file's hash changes, so a file that
# a checkout merely touched leaves its stamp, and all behind it, as they are.
# A new stamp takes the file's own date, so that results older than the file
# are still rebuilt once. The recipe runs under make -n as well, because
# otherwise every touched file would show its whole chain as out of date.
# The scratch file is named by the shell's process, since makes that run
# side by side can check one stamp at once.
$(STAMPS)/%.sha256: %
	+@mkdir -p $(@D) && sha256sum < $< | cut -c 1-64 > $@.$$$$ && { [ -f $@ ] || touch -r $< $@.$$$$; } \
	  && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
