# Hand-off sessions

# Each session runs one script of flow/handoff in the router and exits.
HANDOFF_SESSION = $(PNR_RUN)
