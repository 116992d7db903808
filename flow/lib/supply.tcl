# cells added by repair and buffering need their supply pins joined
global_connect
