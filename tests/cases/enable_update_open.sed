# The update unit's gate stays open one cycle after the step register.
s/assign pipe_enable = tag_valid || (|tag_valid_pipe) || step_valid || direct_valid;/assign pipe_enable = tag_valid || (|tag_valid_pipe) || step_valid || direct_valid || return_landing;/
