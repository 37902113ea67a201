# ============================================================================
# rehearsal_a.gates : spare gates of rehearsal (a) on the routed top
# ============================================================================

# The register slave's refusal in the address phase, take and a size error
# (_037713_), reaches bus_state_q[1] and hresp_q, the two points that differ,
# through _087083_ and _096505_. Its third load leads to bus_state_q[0] and
# hreadyout_q, which a read-only write sets as any core access does, so it
# stays. Both moved pins take take and (size error or a read-only write). A
# read-only write is a core access (_033699_ is its complement) with address
# bit 5 or 6 and a write, from the buffered address and write inputs.
spare read_only_address oai  A1=net34384 A2=net34385 B=net34428 Y=read_only_write_n_net
spare read_only_write   nor  A=_033699_ B=read_only_write_n_net Y=read_only_write_net
spare refusal           mux  A1=_024301_ A2=_030555_ B1=_024301_ B2=read_only_write_net Y=refusal_net

move _087083_/B2 refusal_net
move _096505_/A  refusal_net
