# Router log excerpts for the hand-off

# Files that a router session read, one a line, from its log
SESSION_READS = tools/session_reads.sh
