# Directory top settings

set design pgdir_top
set macros {fakeregfile_32x46 fakeregfile_64x64}
set vt_list {L R SL}
