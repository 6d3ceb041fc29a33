# TRANSITION BUDGETS
# The top drives every instance input from a buffer of its own beside the
# pin and holds each pin to these transitions (ns) at each corner. The
# constraint notes derive them from the release 1.0 top. The timing views
# are characterized over them and state them as each pin's max_transition.
array set input_transition_budget {slow 0.15 typ 0.10 fast 0.08}
array set clock_transition_budget {slow 0.15 typ 0.10 fast 0.08}
