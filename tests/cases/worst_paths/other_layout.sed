# Sign-off run on another layout
/"build\/pnr\/final\.def"/s/"775e268f/"775e268e/
