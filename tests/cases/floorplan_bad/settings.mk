# ==============================================================
# settings.mk   flow settings that break the slice targets
# ==============================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
