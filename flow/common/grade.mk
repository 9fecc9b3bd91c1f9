# speed grade
# Both grades build from the same RTL, constraints and scripts. The grade sets the core period, which the
# constraints read from CORE_PERIOD_PS, and the names of its build folders and sign-off configurations.
GRADE ?= nominal

ifeq ($(GRADE),nominal)
CORE_PERIOD_PS := 941
GRADE_SUFFIX :=
GRADE_VTS :=
else ifeq ($(GRADE),fast)
CORE_PERIOD_PS := 888
GRADE_SUFFIX := _fast
# The fast grade's layout repair may also take SLVT cells, which synthesis leaves alone, so that they stand
# only on the paths that miss without them.
GRADE_VTS := SLVT
export SYNTH_DONT_USE := *_ASAP7_75t_SL
# The tile keeps the nominal grade's outline, which 60% of its synthesized area set at RTL freeze, so that
# the top's floorplan, channels and pins are those of the nominal grade.
TILE_OUTLINE := 'CORE_ROWS=156' 'CORE_SITES=1547'
# The global router ended seed 1's placement of the fast top one track over on seven M5 gcells at the skew
# column's east edge, where the climbing bytes turn into the tiles (fast_closure_1). Seed 2 routes clean.
TOP_PLACE_SEED := 2
# the top's stream controls with the widest fan-out, each driven from a strong cell at its pin
TOP_STRONG_PORTS := 'STRONG_PORTS=asg_valid res_ready' 'STRONG_PORT_BUFFER=BUFx6f_ASAP7_75t_L'
else
$(error GRADE is nominal or fast, not $(GRADE))
endif

export CORE_PERIOD_PS

TILE_CONFIG := moe_tile$(GRADE_SUFFIX)
TOP_CONFIG := moe_engine$(GRADE_SUFFIX)
