# ==========================================================================
# sources.mk
# RTL files of the top level
# ==========================================================================

TAG_CHECKER_RTL = tag_checker tag_request_arbiter tag_response_router descriptor_distributor \
                  completion_merger register_file fault_log sync_bit reset_sync clock_gate
