# Repair in laypnr also buffers and sizes nets that switching neighbours could disturb (RSZ-9970, RSZ-9972),
# which no limit of the specification or of sign-off asks for. The setting is kept in the database, so the
# later stages leave these nets too.
set_signoff_parts -noise_cures 0
