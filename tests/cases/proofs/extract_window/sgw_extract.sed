# An Intel signal whose top byte is the first byte past the length counts as fitting.
s/wire       intel_fit     = last_byte < frame_length;/wire       intel_fit     = last_byte <= frame_length;/
