# speed grade
# Both grades build from the same RTL, constraints and scripts. The grade sets the core period, which the
# constraints read from CORE_PERIOD_PS, and the names of its build folders and sign-off configurations.
GRADE ?= nominal

ifeq ($(GRADE),nominal)
CORE_PERIOD_PS := 941
GRADE_SUFFIX :=
else ifeq ($(GRADE),fast)
CORE_PERIOD_PS := 888
GRADE_SUFFIX := _fast
else
$(error GRADE is nominal or fast, not $(GRADE))
endif

export CORE_PERIOD_PS

TILE_CONFIG := moe_tile$(GRADE_SUFFIX)
TOP_CONFIG := moe_engine$(GRADE_SUFFIX)
