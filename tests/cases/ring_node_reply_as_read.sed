# Bad input for the ring pair test: a node that takes a reply for a read
s/assign frame_command = frame_opcode == OP_WRITE || frame_opcode == OP_READ || frame_opcode == OP_APPLY;/assign frame_command = frame_opcode == OP_WRITE || frame_opcode == OP_READ || frame_opcode == OP_APPLY || frame_opcode == OP_REPLY;/
s/assign frame_read = frame_own \&\& frame_opcode == OP_READ;/assign frame_read = frame_own \&\& (frame_opcode == OP_READ || frame_opcode == OP_REPLY);/
