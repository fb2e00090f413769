// Case file parsing helpers
package bench_text;

  typedef string word_list_t [$];

  // Split a line into words, dropping a comment
  function automatic word_list_t split(input string text);
    word_list_t words;
    string word;
    byte character;
    word = "";
    for (int index = 0; index < text.len(); index++) begin
      character = text[index];
      if (character == "#" && word.len() == 0 && words.size() == 0)
        break;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  // Join words with single blanks
  function automatic string join_words(input word_list_t words);
    string text;
    text = "";
    foreach (words[index])
      text = (index == 0) ? words[index] : {text, " ", words[index]};
    return text;
  endfunction

  // Check a decimal number
  function automatic bit is_decimal(input string word);
    if (word.len() == 0)
      return 1'b0;
    for (int index = 0; index < word.len(); index++)
      if (word[index] < "0" || word[index] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  // Check a hexadecimal number of at most the given digits
  function automatic bit is_hex(input string word, input int digits);
    byte character;
    if (word.len() == 0 || word.len() > digits)
      return 1'b0;
    for (int index = 0; index < word.len(); index++) begin
      character = word[index];
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") || (character >= "A" && character <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
