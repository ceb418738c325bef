# Registers whose next state the patch changes

# The core state flops of IDLE, ARMED and the new SETTLE, the new settle count, and the idle and
# running status flops, which follow the next state.
set changed_registers {
  {u_loader/u_timer.state[1]}
  {u_loader/u_timer.state[2]}
  {u_loader/u_timer.state[5]}
  {u_loader/u_timer.settle_count[0]}
  {u_loader/u_timer.settle_count[1]}
  {u_loader/u_timer.core_idle}
  {u_loader/u_timer.core_running}
}
