# the model cut off halfway
lib=$1/model.lib
head -c $(($(stat -L -c %s "$lib") / 2)) "$lib" > "$lib.new"
mv "$lib.new" "$lib"
echo "FAIL, model session"
