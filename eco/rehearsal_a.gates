# ============================================================================
# rehearsal_a.gates : spare gates of rehearsal (a) on the routed top
# ============================================================================

# The register slave's refusal in the address phase, take and a size error
# (_024441_), reaches only bus_state_q[1] and hresp_q, the two points that
# differ. Both take it as take and (size error or a read-only write). A
# read-only write is a core access (_024371_ is its complement) with address
# bit 5 or 6 and a write, from the buffered address and write inputs.
spare read_only_address oai  A1=net37331 A2=net37332 B=net37375 Y=read_only_write_n_net
spare read_only_write   nor  A=_024371_ B=read_only_write_n_net Y=read_only_write_net
spare refusal           mux  A1=_023996_ A2=_024437_ B1=_023996_ B2=read_only_write_net Y=refusal_net

move _086206_/A  refusal_net
move _086473_/A2 refusal_net
