{
  "u_overflow_sync.source_toggle": "u_overflow_sync.source_count[0]",
  "u_overflow_sync.u_toggle_sync.first_stage": "u_overflow_sync.u_count_sync.first_stage[0]",
  "u_overflow_sync.u_toggle_sync.q": "u_overflow_sync.u_count_sync.q[0]",
  "u_overflow_sync.toggle_seen": "u_overflow_sync.count_seen[0]"
}
