# ============================================================================
# gates_cmd_ready_inverted.sed : intake host-side gate term with cmd_ready_q inverted
# ============================================================================

# The host-side gate then stays open at idle, where cmd_ready_q is low. The
# hold space is marked on the substitution, and the script exits with status
# 1 at the last line when nothing was marked.
/^  assign hif_active = /,/;$/ {
  s/^\( *| \)cmd_ready_q$/\1!cmd_ready_q/
  t marked
  b
  :marked
  h
}

$ {
  x
  /^$/ Q 1
  x
}
